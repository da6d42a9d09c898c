# ----------------------------------------------------------------------
# b1_final.tcl
# B1's final layout from the spliced DEF
# ----------------------------------------------------------------------

# The patched layout with the touched nets' branches spliced in
# (scripts/def_branch.py splice) becomes the final database, DEF and
# netlist. Every held net's wiring is the A0 text unchanged.

source [file join [file dirname [info script]] common.tcl]

read_def $out_dir/b1_spliced.def
save_stage final
