source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

# trial global route on the top's layers
set_global_routing_layer_adjustment $::env(LMX_SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
global_route -allow_congestion -congestion_report_file $::env(LMX_IMAGES)/lmx_top_congestion.rpt

# pictures: the placed layout and the routing congestion over it
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(LMX_IMAGES)/lmx_top_layout.png

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 1200 $::env(LMX_IMAGES)/lmx_top_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width 1200 $::env(LMX_IMAGES)/lmx_top_rudy.png
}

exit
