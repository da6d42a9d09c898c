# ----------------------------------------------------------------------
# ids_tile_plan.tcl
# Tile macro and pin placement
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------

# Combinational cells between two sets of macro pins, found by tracing
# the netlist from read data forwards and from write data backwards
proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc cone {iterms direction {registers 0}} {
  set seen [dict create]
  set queue $iterms
  while {[llength $queue] > 0} {
    set next {}
    foreach iterm $queue {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set name [$inst getName]
        if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[sequential $inst]} {
          if {$registers} { dict set seen $name 1 }
          continue
        }
        if {$direction eq "forward" && [$other isInputSignal]} {
          dict set seen $name 1
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend next $pin }
          }
        } elseif {$direction eq "backward" && [$other isOutputSignal]} {
          dict set seen $name 1
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend next $pin }
          }
        }
      }
    }
    set queue $next
  }
  return [dict keys $seen]
}

proc logic_between {sources sinks} {
  set forward  [cone $sources forward]
  set backward [dict create]
  foreach name [cone $sinks backward] {
    dict set backward $name 1
  }
  set common {}
  foreach name $forward {
    if {[dict exists $backward $name]} {
      lappend common $name
    }
  }
  return $common
}

proc cell_area {names} {
  set area 0.0
  foreach name $names {
    set master [[$::block findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

set banks  [macros_of fakeregfile_128x64]
set copy   [macros_of fakeram_256x64]
set tables [macros_of fakeram7_64x28]
if {[llength $banks] != 3 || [llength $copy] != 1 || [llength $tables] != 2} {
  error "tile needs 3 field banks, 1 dipole copy and 2 tables: $banks $copy $tables"
}
lassign [macro_size fakeregfile_128x64] bank_width bank_height
lassign [macro_size fakeram_256x64] copy_width copy_height
lassign [macro_size fakeram7_64x28] table_width table_height

# The read-modify-write path from bank read data to bank write data
# closes in one cycle, so the strip between the bank pins is sized from
# that logic, found by tracing the netlist between the two pin sets.
set bank_pins_out {}
set bank_pins_in  {}
foreach name $banks {
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match rdata_out* $pin]} { lappend bank_pins_out $iterm }
    if {[string match wdata_in* $pin] || [string match wmask_in* $pin]} { lappend bank_pins_in $iterm }
  }
}
set jacc_cells [logic_between $bank_pins_out $bank_pins_in]
if {[llength $jacc_cells] == 0} {
  # Write data registered ahead of the banks: take the write side
  set jacc_cells [cone $bank_pins_in backward 1]
}
set jacc_area  [cell_area $jacc_cells]
set jacc_strip [expr {max($jacc_strip_min, $jacc_area / (2 * $bank_height * $jacc_density))}]
puts "j-accumulate: [llength $jacc_cells] cells, [format %.1f $jacc_area] um2, strip [format %.2f $jacc_strip] um"

# Two banks stacked on the west edge and the third across the strip,
# all flush north with their pins facing the strip. The rows left under
# the western pair carry the straps that join their grid to the rest,
# since no strap layer crosses a macro sideways.
set strip_x1 [expr {$bank_width + $halo_x}]
set strip_x2 [expr {$strip_x1 + $jacc_strip}]
set bank_y [expr {[lindex [put_macro [lindex $banks 0] 0.0 [expr {$core_height - $bank_height}] MY] 1] - $core_margin}]
put_macro [lindex $banks 1] 0.0 [expr {$bank_y - $bank_height}] MY
set column_x [expr {$strip_x2 + $halo_x}]
put_macro [lindex $banks 2] $column_x $bank_y R0

# Dipole copy on the south edge under the third bank, tables stacked on
# it, all pin edges in one line facing the pair engine
set column_right [expr {$column_x + $copy_width}]
set y [lindex [put_macro $copy $column_x 0.0 MY] 1]
set y [expr {$y - $core_margin + $copy_height + $macro_gap}]
foreach name $tables {
  put_macro $name [expr {$column_right - $table_width}] $y MY
  set y [expr {$y + $table_height + $macro_gap}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Pairs arrive from the band on the north edge, over the inner half
put_pins [concat pair_valid pair_ready [bits pair_data 76]] north {*}$pair_pin_span

# Inner edge, south to north: gather, clock and scan, broadcast,
# registers, at positions that scale with the tile's height
proc inner_pins {names from to} {
  put_pins $names east [expr {$from * $::pin_scale}] [expr {$to * $::pin_scale}]
}
inner_pins [bits gather_field 96] 5.0 46.0
inner_pins [concat gather_valid [bits gather_atom 8]] 47.0 51.0
inner_pins [concat clk rst_n scan_en [bits scan_in 2] [bits scan_out 2]] 52.0 55.0
inner_pins [concat bcast_valid [bits bcast_atom 8] [bits bcast_nu 63]] 56.5 82.0
inner_pins [concat reg_req reg_we [bits reg_addr 7] [bits reg_wdata 16] reg_ack [bits reg_rdata 16]] 83.0 92.5
inner_pins {seq_idle seq_clear_done seq_overflow} 93.0 94.5
