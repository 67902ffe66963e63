source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# the placed layout, cells and macros without wires
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -area $area -resolution $resolution $::env(LMX_IMAGES)/lmx_top_layout.png
}

# trial global route on the top's layers
set_global_routing_layer_adjustment $::env(LMX_SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
global_route -allow_congestion -verbose -congestion_report_file $::env(LMX_IMAGES)/lmx_top_congestion.rpt

# the routing congestion over the layout
if {[gui::enabled]} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -resolution $resolution $::env(LMX_IMAGES)/lmx_top_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -area $area -resolution $resolution $::env(LMX_IMAGES)/lmx_top_rudy.png
}

exit
