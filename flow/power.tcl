# ----------------------------------------------------------------------
# power.tcl
# Partition power grid, rails to M5 pins
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# M5 straps lie exactly over the M3 straps of the same net, so the two
# vertical layers join by stacked vias along their overlap.
set m3_width    0.234
set m5_width    0.216
set m3_pitch    5.4
set m5_pitch    5.4
set m3_offset   1.35
set m5_offset   [expr {$m3_offset + ($m3_width - $m5_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_width -spacing [expr {$m3_pitch / 2 - $m3_width}] \
  -pitch $m3_pitch -offset $m3_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m3_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}

# One stacked via every 2.16 um along the overlap, so the M4 pads stay
# short and horizontal M4 routing can cross the straps
add_pdn_connect -grid core -layers {M3 M5} -split_cuts {M4 2.16}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The memories' supply pins are M4 bars across the whole macro, reached
# from the M5 straps that pass over it
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -failed_via_report $out_dir/failed_vias.rpt

# ----------------------------------------------------------------------
# Memory supply landings
# ----------------------------------------------------------------------

# The generated V4 arrays fill the whole 0.096 um height of a memory's M4
# supply pin, and an M4 shape may not be an even multiple of the minimum
# width high (M4.W.3). Where the memory's own drawing does not cover the
# landing, as at the top, that breaks the rule. Each such via is redrawn
# with an M4 landing of the largest odd multiple that fits inside the pin,
# centred on it, and as many cuts as that height holds.
set m4           [[[ord::get_db] getTech] findLayer M4]
set m4_width     [$m4 getWidth]
set v4_enclosure 11

proc landing_via {block old height} {
  set name "[$old getName]_h$height"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params  [$old getViaParams]
  set cut     [$params getYCutSize]
  set spacing [$params getYCutSpacing]
  set rows    [expr {max(1, ($height - 2 * $::v4_enclosure + $spacing) / ($cut + $spacing))}]
  $params setNumCutRows $rows
  $params setYBottomEnclosure [expr {($height - $rows * $cut - ($rows - 1) * $spacing) / 2}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$old getViaGenerateRule]
  $via setViaParams $params
  return $via
}

set landings 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }

    # Supply pin bars on M4, in the partition's coordinates
    set pins {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4} {
          set rect [$box getBox]
          $transform apply $rect
          lappend pins $rect
        }
      }
    }

    # Vias of the same net that land inside a bar
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set old [$sbox getBlockVia]
        if {$old eq "NULL" || [$old getBottomLayer] ne $m4} {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach rect $pins {
          if {$x > [$rect xMin] && $x < [$rect xMax] && $y > [$rect yMin] && $y < [$rect yMax]} {
            set height [$rect dy]
            if {($height / $m4_width) % 2 == 0} {
              set height [expr {($height / $m4_width - 1) * $m4_width}]
            }
            set via [landing_via [ord::get_db_block] $old $height]
            odb::dbSBox_create $swire $via $x $y [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            incr landings
            break
          }
        }
      }
    }
  }
}
puts "Memory supply landings redrawn: $landings"
