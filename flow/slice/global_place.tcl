# ----------------------------------------------------------------------
# global_place.tcl
# First global placement of the top's own cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints

# ----------------------------------------------------------------------
# Band units
# ----------------------------------------------------------------------

# Units that talk only to the west pins and the band are placed in the
# band west of the update partition, out of the narrow west channel.
# The region goes again after this placement, since legalization keeps
# every other cell out of it, the band's spare groups too.
set region ""
if {[info exists band_units]} {
  set block      [ord::get_db_block]
  set core       [$block getCoreArea]
  set update_box [[lindex [blocks_of ids_update] 0] getBBox]
  set region [odb::dbRegion_create $block band_units]
  odb::dbBox_create $region [$core xMin] [$update_box yMax] [$update_box xMin] [$core yMax]
  set group [odb::dbGroup_create $region band_units]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $band_units {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "band units: $count cells held in the band west of the update partition"
}

global_placement -timing_driven -density $place_density
if {$region ne ""} {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

save_stage global
