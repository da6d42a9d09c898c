# ----------------------------------------------------------------------
# hold.tcl
# Hold repair of every level
# ----------------------------------------------------------------------

# Hold repair. Where the settings name hold cells (the kit's delay
# cells), every other buffer is barred while it runs and the hold cells
# are barred again afterwards, so that setup repair never takes them.
# No cell is sized down to make room for them: in the narrowed update
# partition that left an inverter driving 40 fF and missed setup by
# 207 ps.
proc repair_hold {margin} {
  if {![info exists ::hold_cells]} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set buffers [get_lib_cells */BUF*]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin -skip_size_down
  unset_dont_use $buffers
  set_dont_use $::dont_use
}
