source flow/libraries.tcl
source flow/outline.tcl
read_verilog $::env(LMX_NETLIST)
link_design lmx_top

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# spread pins evenly over the tracks of an edge between two coordinates
proc place_row {names side from to layers} {
  set pitch 0.048
  set offset 0.012
  set length 0.24
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  set count [llength $names]
  set step [expr {max(1, ($last - $first + 1) / $count)}]
  set start [expr {$first + ($last - $first + 1 - $step * $count) / 2}]
  set index 0
  foreach name $names {
    set track [expr {$offset + ($start + $index * $step) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      bottom { set location [list $track [expr {$length / 2}]] }
      top { set location [list $track [expr {$::die_height - $length / 2}]] }
      left { set location [list [expr {$length / 2}] $track] }
      right { set location [list [expr {$::die_width - $length / 2}] $track] }
    }
    set size [expr {$side in {bottom top} ? [list 0.024 $length] : [list $length 0.024]}]
    if {$layer eq "M7"} {
      set size [expr {$side in {bottom top} ? [list 0.032 $length] : [list $length 0.032]}]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set partition [$db findMaster lmx_rxpart]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set sram [$db findMaster fakeregfile_64x64]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# band from its centre cut
# all four output buses cross the line between partitions 1 and 2, with the control and test
# pins of the two partitions on the far side of it, the write bus of the shadow map and the
# read-back of the half of the map beyond the cut; they may take 70% of the M4 and M6 tracks
set bus_bits 0
set control_pins 0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set top_edge [expr {[[$mterm getBBox] yMin] > [$partition getHeight] / 2}]
  if {[string match out_data* $name]} {
    incr bus_bits 4
  } elseif {$top_edge} {
    incr control_pins 2
  }
}
set map_bits 0
foreach inst [$block getInsts] {
  if {[string match u_map_shadow.* [$inst getName]]} {
    incr map_bits
  }
}
set map_write 0
foreach net [$block getNets] {
  if {[string match *map_write* [$net getName]]} {
    incr map_write
  }
}
set crossing [expr {$bus_bits + $control_pins + $map_bits / 2 + $map_write}]
set tracks_per_um [expr {1.0 / [um [[$tech findLayer M4] getPitch]] + 1.0 / [um [[$tech findLayer M6] getPitch]]}]
set band_needed [expr {$crossing / (0.7 * $tracks_per_um)}]
puts [format "floorplan: centre cut %d nets (%d bus, %d control, %d map), band %.1f um" \
  $crossing $bus_bits $control_pins [expr {$map_bits / 2 + $map_write}] $band_needed]

# outline, twice as wide as tall
set stack [expr {2 * $edge_um + $strip_um + $partition_height + $band_needed + $sram_row_um}]
set row_width [expr {4 * $partition_width + 3 * $channel_um + 2 * $edge_um}]
set die_height [snap [expr {max($stack, $row_width / 2.0)}] 0.27]
set die_width [snap [expr {2 * $die_height}] 0.432]
set band [expr {$die_height - ($stack - $band_needed)}]
puts [format "floorplan: die %.3f x %.3f um, band %.1f um" $die_width $die_height $band]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_um $edge_um [expr {$die_width - $edge_um}] [expr {$die_height - $edge_um}]]
source $platform/openRoad/make_tracks.tcl

# partitions along the bottom in PHY order, on the M5 track grid
set pitch [expr {ceil(($partition_width + $channel_um) / 0.432) * 0.432}]
set left [snap [expr {($die_width - 3 * $pitch - $partition_width) / 2}] 0.432]
set partition_y [expr {$edge_um + $strip_um}]
foreach m {0 1 2 3} {
  set x [expr {$left + $m * $pitch}]
  place_inst -name u_rxpart$m -origin [list $x $partition_y] -orientation R0 -status FIRM
  dict set partition_x $m $x
}
set channel [expr {$pitch - $partition_width}]
set mouth [expr {[dict get $partition_x 3] - $channel / 2}]
puts [format "floorplan: partitions at %.3f, channels %.3f um" $left $channel]

# sram pairs along the top, pair j under serdes lanes 2j and 2j+1
# pairs left of the pass-through gap take their share of the width; each pair is mirrored so
# that both SRAMs' pins face the 20 um channel between them
set pair_channel 20.0
set pair_width [expr {2 * $sram_width + $pair_channel}]
set gap 30.0
set left_pairs [expr {int(round(8.0 * ($mouth - $edge_um) / ($die_width - 2 * $edge_um)))}]
set sram_y [expr {floor(($die_height - $edge_um - $sram_height) / 0.048) * 0.048}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set sram_of_lane $lane $inst
  }
}

proc place_sram {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}
for {set j 0} {$j < 8} {incr j} {
  if {$j < $left_pairs} {
    set span [expr {($mouth - $gap / 2 - $edge_um) / $left_pairs}]
    set centre [expr {$edge_um + ($j + 0.5) * $span}]
  } else {
    set span [expr {($die_width - $edge_um - $mouth - $gap / 2) / (8 - $left_pairs)}]
    set centre [expr {$mouth + $gap / 2 + ($j - $left_pairs + 0.5) * $span}]
  }
  dict set pair_centre $j $centre
  set low [expr {2 * $j}]
  set high [expr {2 * $j + 1}]
  place_sram [dict get $sram_of_lane $low] [snap [expr {$centre - $pair_channel / 2 - $sram_width}] 0.048] $sram_y MY
  place_sram [dict get $sram_of_lane $high] [snap [expr {$centre + $pair_channel / 2}] 0.048] $sram_y R0
}
set gap_left [expr {[dict get $pair_centre [expr {$left_pairs - 1}]] + $pair_width / 2}]
set gap_right [expr {[dict get $pair_centre $left_pairs] - $pair_width / 2}]

# ucie pins straight under the partition pins they feed
foreach m {0 1 2 3} {
  set inst [$block findInst u_rxpart$m]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {![regexp {^(ucie\d_rx_|fclk\d)} [$bterm getName]]} continue
      set x [um [lindex [$iterm getAvgXY] 1]]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24} -placed_status
    }
  }
}

# pass-through out through the channel between partitions 2 and 3, on both vertical layers
place_row [concat [bus pt_out_data 0 255] pt_out_valid] bottom [expr {$mouth - $channel / 2 + 1}] [expr {$mouth + $channel / 2 - 1}] {M5 M7}

# serdes lanes over their pairs, the clock and reset at the middle of the row, pass-through in the gap
for {set j 0} {$j < 8} {incr j} {
  set centre [dict get $pair_centre $j]
  set low [expr {2 * $j}]
  set high [expr {2 * $j + 1}]
  place_row [bus serdes_tx_data [expr {64 * $low}] [expr {64 * $low + 63}]] top [expr {$centre - $pair_width / 2}] [expr {$centre - 0.5}] M5
  place_row [bus serdes_tx_data [expr {64 * $high}] [expr {64 * $high + 63}]] top [expr {$centre + 0.5}] [expr {$centre + $pair_width / 2}] M5
}
set middle [expr {([dict get $pair_centre 3] + [dict get $pair_centre 4]) / 2}]
place_row {serdes_tx_clk serdes_tx_rst_n} top [expr {$middle - 1}] [expr {$middle + 1}] M5
place_row [concat [bus pt_in_data 0 255] pt_in_valid] top [expr {$gap_left + 0.5}] [expr {$gap_right - 0.5}] M5

# ahb and core clock on the left, in the band; test pins on the right
set band_low [expr {$partition_y + $partition_height}]
set band_high [expr {$band_low + $band}]
set ahb {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(ahb_|hclk$|hresetn$)} [$bterm getName]]} {
    lappend ahb [$bterm getName]
  }
}
set split [expr {$band_low + 0.3 * $band}]
place_row {core_clk core_rst_n} left $band_low $split M4
place_row [lsort -dictionary $ahb] left $split $band_high M4
place_row [concat scan_en test_mode [bus scan_in 0 43] [bus scan_out 0 43]] right $band_low $band_high M4

# keep-outs
# rows stop 2 um beside and 1 um above and below each macro; what is left in the channels and
# between pairs is too short for a tap, so it goes as well: those gaps carry wires only
cut_rows -halo_width_x 2.0 -halo_width_y 1.08 -row_min_width 14.0

# placement regions
# pass-through stage one sits in the gap by its input pins and stage two just above the mouth of
# the channel; the register file sits at the left edge by the AHB pins; the placer keeps every
# other cell out of a region, so each leaves a strip along the die edge for the port buffers
proc region {name box cells} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "floorplan: region $name with [llength $cells] cells"
}

# the flops next to a group of ports, through buffers and inverters
proc port_flops {pattern} {
  set flops {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $flops]
}
set port_strip 2.16
region pass_in [list $gap_left $sram_y $gap_right [expr {$die_height - $edge_um - $port_strip}]] [port_flops pt_in_*]
region pass_out [list [expr {$mouth - 15}] [expr {$band_low + 1.08}] [expr {$mouth + 15}] [expr {$band_low + 9}]] [port_flops pt_out_*]

set regfile {}
set regfile_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]]} {
    lappend regfile $inst
    set master [$inst getMaster]
    set regfile_area [expr {$regfile_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set regfile_width [expr {1.6 * $regfile_area / ($band_high - $split)}]
region register_file [list [expr {$edge_um + $port_strip}] $split [expr {$edge_um + $port_strip + $regfile_width}] $band_high] $regfile

# the bond's shared logic sits midway between the partitions' pop pins: every pop waits for
# every partition's out_level and out_resync, so a path runs from one partition's outputs to
# another's pop, and from one partition back to its own; placed for wire length, that logic
# went to x = 145 um, pulled towards the register file, and the core_clk path from partition
# 3's out_resync to partition 2's pop crossed 335 um of the band, against 207 um by the
# midpoint (-48.6 ps at SS after routing on lmx_top/route@d558327); cells that the outputs of
# two or more partitions reach on their way to a pop go into a small region there, above the
# pins, and the cells of one partition's outputs alone stay free by its pins
proc bond_cone {iterms forward} {
  set seen {}
  set cells {}
  while {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    set iterms [lrange $iterms 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ($forward && ![$other isInputSignal]) || (!$forward && ![$other isOutputSignal])} continue
      dict set cells [$inst getName] $inst
      if {[$master isSequential]} continue
      foreach next [$inst getITerms] {
        if {($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal] && [$next getSigType] eq "SIGNAL")} {
          lappend iterms $next
        }
      }
    }
  }
  return $cells
}
set pops {}
set pop_x 0.0
set reached {}
foreach m {0 1 2 3} {
  set outputs {}
  foreach iterm [[$block findInst u_rxpart$m] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "pop"} {
      lappend pops $iterm
      set pop_x [expr {$pop_x + [um [lindex [$iterm getAvgXY] 1]] / 4.0}]
    } elseif {[regexp {^(out_resync|out_level|out_marker)} $name]} {
      lappend outputs $iterm
    }
  }
  foreach {name inst} [bond_cone $outputs 1] {
    dict lappend reached $name $m
  }
}
set bond {}
set bond_area 0.0
foreach {name inst} [bond_cone $pops 0] {
  if {[dict exists $reached $name] && [llength [lsort -unique [dict get $reached $name]]] > 1} {
    lappend bond $inst
    set master [$inst getMaster]
    set bond_area [expr {$bond_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
# eight rows at about a third of their area, from the first row above the partitions
set bond_height [expr {8 * 0.27}]
set bond_width [expr {max(4.0, 3.0 * $bond_area / $bond_height)}]
set bond_y [expr {$band_low + 1.08}]
region bond [list [expr {$pop_x - $bond_width / 2}] $bond_y [expr {$pop_x + $bond_width / 2}] [expr {$bond_y + $bond_height}]] $bond
puts [format "floorplan: bond region %.1f x %.2f um at x = %.1f um for %.2f um2 of cells" $bond_width $bond_height $pop_x $bond_area]

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# slivers between macros
# tapcell cuts the rows again with halos of its own, which leaves a row a few sites wide where two
# macros nearly meet (0.54 um at x = 363.6 um with a partition 93.3 um wide); its two end caps
# share one site with no rail joining the grid, which stops the grid's connectivity check
set slivers {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < round(2.0 * $dbu)} {
    lappend slivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} continue
  set box [$inst getBBox]
  foreach sliver $slivers {
    lassign $sliver x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "floorplan: [llength $slivers] rows under 2 um removed with their end caps"

write_db $::env(LMX_OUTPUT)
