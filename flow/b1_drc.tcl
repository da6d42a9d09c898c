# ----------------------------------------------------------------------
# b1_drc.tcl
# Router's DRC of a final partition database
# ----------------------------------------------------------------------

set_thread_count 4
read_db $::env(DRC_DATABASE)
drt::check_drc -output_file $::env(DRC_REPORT)
