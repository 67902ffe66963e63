source flow/libraries.tcl
source flow/outline.tcl
read_verilog $::env(LMX_NETLIST)
link_design lmx_rxpart

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area with every plain flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# LMX_CELL_GROWTH is the routed partition's cell area over this synthesized area: the clock
# tree, hold and slew repair arrive after the core is sized, and the utilization target holds
# for the routed partition
set core_area [expr {$cell_area * $::env(LMX_CELL_GROWTH) / $::env(LMX_UTILIZATION)}]

# shape
# four partitions and the channels span the top's width, and the strip, a partition, the band
# and the SRAM row its height, which is half the width: 4 w + across = 2 (h + up) for the
# partition's die, and its core w' h' = area with w = w' + 2 margin
set margin_um 1.08
set linear [expr {$across_um / 2.0 - $up_um + 2 * $margin_um}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 8.0 * $core_area)) / 4.0}]
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_um}]
set die_height [expr {$core_height + 2 * $margin_um}]
puts [format "partition: cell area %.0f um2, %.0f um2 routed, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {$cell_area * $::env(LMX_CELL_GROWTH)}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_um $margin_um [expr {$margin_um + $core_width}] [expr {$margin_um + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins, on M5 tracks
# the fclk side faces the PHY: lanes 0 to 33 from left to right, with the valid, the clock and
# its reset in the middle; everything else leaves at the top, the output bus in lane order
proc lane_pins {first last} {
  set names {}
  for {set bit [expr {8 * $first}]} {$bit < 8 * ($last + 1)} {incr bit} {
    lappend names "rx_data\[$bit\]"
  }
  return $names
}
set bottom [concat [lane_pins 0 16] rx_valid fclk fclk_rst_n [lane_pins 17 33]]

set outputs_low {}
set outputs_high {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} { lappend outputs_low "out_data\[$bit\]" } else { lappend outputs_high "out_data\[$bit\]" }
}
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $bottom && ![string match out_data* $name] && $name ne "core_clk"} {
    lappend control $name
  }
}
set middle [expr {[llength $control] / 2}]
set top [concat $outputs_low [lrange $control 0 [expr {$middle - 1}]] core_clk [lrange $control $middle end] $outputs_high]

set track_pitch 0.048
set track_offset 0.012
set pin_length 0.24
foreach {edge names y} [list bottom $bottom [expr {$pin_length / 2}] top $top [expr {$die_height - $pin_length / 2}]] {
  set tracks [expr {int(($die_width - 2 * $margin_um) / $track_pitch)}]
  set step [expr {$tracks / [llength $names]}]
  set first [expr {int($margin_um / $track_pitch) + ($tracks - $step * ([llength $names] - 1)) / 2}]
  set index 0
  foreach name $names {
    set x [expr {$track_offset + ($first + $index * $step) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -placed_status
    incr index
  }
  puts "pins: $edge [llength $names], every $step tracks"
}

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(LMX_OUTPUT)
