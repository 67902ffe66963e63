source flow/libraries.tcl
read_db $::env(LMX_INPUT)

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(LMX_IMAGE_WIDTH)}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# the routed layout from M4 up, fill cells hidden
gui::fit
gui::set_display_controls "*" visible false
foreach layer {M4 M5 M6 M7 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -resolution $resolution $::env(LMX_IMAGE)
exit
