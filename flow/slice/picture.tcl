# ----------------------------------------------------------------------
# picture.tcl
# Slice layout picture from a stage DEF
# ----------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set view_root build
if {[info exists ::env(FLOW_VIEWS)]} {
  set view_root $::env(FLOW_VIEWS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set suffix ""
if {[info exists ::env(PICTURE_SUFFIX)]} {
  set suffix $::env(PICTURE_SUFFIX)
}
foreach partition {ids_tile ids_update} {
  read_lef $view_root/$partition$suffix/$partition.lef
}
read_def $::env(PICTURE_DEF)

# Partitions by name. A placed slice shows the top's cells as a density
# map, since they are too small to draw one by one at this size; a
# routed one shows the wires of the layers asked for.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
if {[info exists ::env(PICTURE_LAYERS)]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
}

# The offscreen viewer has no window to fit, so the area is given
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
