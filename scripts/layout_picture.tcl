source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]
# stepping B's final stage writes no SDC of its own; LAYOUT_SDC names the one
# to load (the picture does not depend on it)
set sdc [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$stage.sdc"}]
load_design $stage.odb $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# signal layers and cells; the M8 and M9 grid would hide the rest
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# before routing the rails would hide the cells, so only the cells are drawn
if {$stage ne "6_final"} {
  gui::set_display_controls "Layers/*" visible false
}

set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.25 $::env(REPORTS_DIR)/${stage}_layout.png

# the README's copy, under 1,000 pixels wide
save_image -area $area -resolution 0.7 $::env(REPORTS_DIR)/${stage}_layout_small.png
