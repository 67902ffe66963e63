source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
source flow/constraints.tcl

set_dont_use $::env(LMX_PLACE_DONT_USE)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)

# SRAM clock pins wait outside the tree
# the tree builder would put them on a macro tree of their own, clocked well before the
# registers that feed them, so they are taken off here and hung on a register leaf afterwards
set block [ord::get_db_block]
set hung {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend hung $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# UCIe capture registers wait outside the tree too
# they get a trunk of their own from the fclk pin after the tree is built, so that they see the
# clock early enough for the input's hold window
proc capture_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [capture_register [[$inst findITerm Y] getNet]]
    }
  }
  error "no capture register behind net [$net getName]"
}
set capture_lanes {}
if {[info exists ::env(LMX_CAPTURE_TRUNK)]} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^rx_data\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 8}]
    } elseif {$name eq "rx_valid"} {
      set lane valid
    } else {
      continue
    }
    set register [capture_register [$bterm getNet]]
    dict lappend capture_lanes $lane $register
    [$register findITerm CLK] disconnect
  }
  puts "capture registers: [llength [concat {*}[dict values $capture_lanes]]] in [dict size $capture_lanes] lanes"
}

# output registers at their port (LMX_PORT_REGISTERS, a port pattern)
# the placer left the partition's out_data registers up to 20 um from the inverter and port
# buffer in front of their pins, and the 150 ps output budget was missed by 5.4 ps after
# routing with every cell in SLVT (lmx_rxpart/route@7a7c2ac); with the registers moved beside
# the inverter, the port buffer and a repair buffer still took 40 ps of it, so the buffers
# between such a register and its port go, and the register moves next to the inverter that
# is left; its input side, from the head selects, has hundreds of ps to spare
if {[info exists ::env(LMX_PORT_REGISTERS)]} {
  set moved 0
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $::env(LMX_PORT_REGISTERS) [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set cells {}
    set register ""
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        set register $inst
        break
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$register eq "" || [$register getPlacementStatus] ne "PLACED"} {
      continue
    }
    set inverters [lmap inst $cells { expr {[string match INV* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    if {[llength $inverters] != 1} {
      continue
    }
    foreach inst $cells {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set ports [$output getBTerms]
      delete_instance [get_cells [$inst getName]]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      foreach port $ports {
        $port disconnect
        $port connect $input
      }
      odb::dbNet_destroy $output
      incr removed
    }
    lassign [[lindex $inverters 0] getLocation] x y
    $register setLocation $x $y
    incr moved
  }
  detailed_placement
  puts "port registers: $moved moved beside their port inverters, $removed buffers removed"
}

# clock trees
# LVT buffers on M5, where the clock's wires have a third of the default resistance
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# LMX_CTS_CLUSTER (sinks and diameter in um of a leaf cluster) sets other leaves; 12 sinks within
# 20 um at the top did not keep the leaves' registers together (see the leaf outliers below) and
# widened the skew (lmx_top/route@b323b13)
lassign [expr {[info exists ::env(LMX_CTS_CLUSTER)] ? $::env(LMX_CTS_CLUSTER) : {16 30}}] cluster_size cluster_diameter
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -balance_levels

# new clock buffers and nets
proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# leaf outliers (LMX_LEAF_REACH, um)
# the tree builder's clusters do not keep their diameter: at the top, one serdes_tx_clk leaf
# buffer drove 12 registers spread over 96 um beside the SRAM row, and its farthest register
# saw 84.7 ps of clock slew at TT and came 67 ps after the port registers' mean at SS
# (lmx_top/route@b323b13); a register farther than the reach from its leaf buffer moves to the
# nearest leaf of the same tree that has room, if that leaf is nearer; the leaves of one tree
# have the same number of levels (-balance_levels)
if {[info exists ::env(LMX_LEAF_REACH)]} {
  set reach [expr {round($::env(LMX_LEAF_REACH) * 1000)}]
  set room [expr {$cluster_size + 4}]
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    lassign [[$output getInst] getLocation] x y
    dict lappend leaves $tree [list $net $x $y]
    set loads([$net getName]) [expr {[$net getITermCount] - 1}]
  }
  set moved 0
  set far 0
  dict for {tree members} $leaves {
    foreach member $members {
      lassign $member net x y
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {[$iterm getInst] ne [[$net getFirstOutput] getInst]} {
            lappend sinks $iterm
          }
        }
      }
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $reach} {
          continue
        }
        incr far
        set best ""
        set best_distance $distance
        foreach other $members {
          lassign $other other_net ox oy
          set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$other_distance < $best_distance && $loads([$other_net getName]) < $room} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best ne ""} {
          $iterm disconnect
          $iterm connect $best
          incr loads([$net getName]) -1
          incr loads([$best getName])
          incr moved
        }
      }
    }
  }
  puts [format "leaf outliers: %d clock pins farther than %.0f um from their leaf buffer, %d moved to a nearer leaf" \
    $far [expr {$reach / 1000.0}] $moved]
}

# each SRAM clock pin on the nearest net of the same clock that clocks registers or clock gates;
# the gates' input nets are as early as the gated registers that write the SRAMs, and a later
# ungated leaf would need hundreds of hold buffers at the SRAM inputs
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set is_clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      if {![$iterm isInputSignal] && !$is_clock} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {$is_clock && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}
set sram_clocks 0
foreach {iterm root_name} $hung {
  set leaves [clock_leaves [$block findNet $root_name]]
  set pin_xy [$iterm getAvgXY]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set output [$leaf getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    set driver_xy [$driver getLocation]
    set distance [expr {abs([lindex $driver_xy 0] - [lindex $pin_xy 1]) + abs([lindex $driver_xy 1] - [lindex $pin_xy 2])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # a buffer of its own at the pin, fed from two levels above the leaf, clocks the SRAM about
  # one buffer earlier than the registers around it; the 50 ps hold of its inputs then needs
  # few hold buffers, and the short write and read paths keep their setup margin
  set parent $best
  for {set level 0} {$level < 2} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  incr sram_clocks
  set pin_net [new_clock_net sram_clock_$sram_clocks]
  new_buffer BUFx8_ASAP7_75t_L sram_clock_buffer_$sram_clocks [expr {int([lindex $pin_xy 1])}] \
    [expr {int([lindex $pin_xy 2])}] $parent $pin_net
  $iterm connect $pin_net
  puts [format "clock pin %s/%s beside %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# registers below a clock net, through clock buffers and, if asked, clock gates
proc tree_registers {root through_gates} {
  set registers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CLKBUF* $master] || ($through_gates && [string match ICG* $master])} {
        set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$inst findITerm CLK] eq $iterm && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}
proc mean_arrival {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $registers])}]
}
# a chain of delay stages ahead of an input pin; returns the chain's first net
proc delay_chain {iterm count prefix x y} {
  set net [$iterm getNet]
  $iterm disconnect
  set output [new_clock_net ${prefix}_0]
  $iterm connect $output
  for {set stage 1} {$stage <= $count} {incr stage} {
    if {$stage == $count} {
      set input $net
    } else {
      set input [new_clock_net ${prefix}_$stage]
    }
    new_buffer BUFx12f_ASAP7_75t_L ${prefix}_buffer_$stage $x $y $input $output
    set output $input
  }
}

# capture trunk: a root buffer at the fclk pin with delay stages beside it, one group buffer
# for each quarter of the row, and one leaf buffer at each lane's eight registers
# the row aims at the mean arrival of the other fclk registers, less LMX_CAPTURE_BEFORE_MEAN,
# since port budgets count from that mean (late arrival at the slow corner)
if {[dict size $capture_lanes]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set tree_mean [mean_arrival [tree_registers [$block findNet fclk] 1]]
  set target [expr {$tree_mean - $::env(LMX_CAPTURE_BEFORE_MEAN)}]

  set fclk_pin [lindex [[$block findBTerm fclk] getBPins] 0]
  set pin_box [$fclk_pin getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [[$block getCoreArea] yMin]
  set spine [new_clock_net capture_spine]
  new_buffer BUFx16f_ASAP7_75t_L capture_root $root_x $root_y [$block findNet fclk] $spine

  # lanes in order along the row, each with its registers' centre
  set lanes {}
  foreach lane [dict keys $capture_lanes] {
    set registers [dict get $capture_lanes $lane]
    set x 0
    set y 0
    foreach register $registers {
      set x [expr {$x + [lindex [$register getLocation] 0]}]
      set y [expr {$y + [lindex [$register getLocation] 1]}]
    }
    lappend lanes [list $lane [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
  }
  set lanes [lsort -integer -index 1 $lanes]
  set groups 4
  set per_group [expr {int(ceil(double([llength $lanes]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $lanes [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    if {![llength $members]} {
      continue
    }
    set gx 0
    set gy 0
    foreach member $members {
      set gx [expr {$gx + [lindex $member 1]}]
      set gy [expr {$gy + [lindex $member 2]}]
    }
    set group_net [new_clock_net capture_group_$group]
    new_buffer BUFx12f_ASAP7_75t_L capture_group_buffer_$group [expr {$gx / [llength $members]}] \
      [expr {$gy / [llength $members]}] $spine $group_net
    foreach member $members {
      lassign $member lane x y
      set leaf_net [new_clock_net capture_lane_$lane]
      new_buffer BUFx6f_ASAP7_75t_L capture_leaf_$lane $x $y $group_net $leaf_net
      foreach register [dict get $capture_lanes $lane] {
        [$register findITerm CLK] connect $leaf_net
      }
    }
  }

  # delay stages between the root and the spine bring the row to its target, one stage at a time
  estimate_parasitics -placement
  set latency [mean_arrival [concat {*}[dict values $capture_lanes]]]
  set before $latency
  set stages 0
  set root_input [[$block findInst capture_root] findITerm A]
  while {$latency < $target - 11.0 && $stages < 12} {
    incr stages
    delay_chain $root_input 1 capture_delay_$stages $root_x $root_y
    estimate_parasitics -placement
    set latency [mean_arrival [concat {*}[dict values $capture_lanes]]]
  }
  puts [format "capture trunk: fclk tree mean %.1f ps, target %.1f ps, row %.1f ps before %d delay stages and %.1f ps after" \
    $tree_mean $target $before $stages $latency]
}

# branches of a clock from its pin (LMX_BALANCE_GATED names the clocks)
# the tree builder gives the clock gates a tree of their own and balances the free registers'
# tree against the gates' pins, not against the registers behind them; at the top, hclk's root
# buffer for the gates also sat at the end of a long unbuffered wire from the port, whose delay
# does not scale with the cells', so that the gated registers came about 80 ps after the free
# ones at the fast corner and needed hold buffers at 444 endpoints after global routing
# here a buffer at the pin drives every branch, and each branch gets delay stages at its top
# until its registers' mean arrival, through the gates, is near the latest branch's
foreach clock [expr {[info exists ::env(LMX_BALANCE_GATED)] ? $::env(LMX_BALANCE_GATED) : {}}] {
  set root [$block findNet $clock]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set branch_net [new_clock_net ${clock}_branches]
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $branch_net
  }
  new_buffer BUFx16f_ASAP7_75t_L ${clock}_pin_buffer $x $y $root $branch_net

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set branches {}
  foreach iterm [$branch_net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm A] ne $iterm} {
      continue
    }
    set registers [tree_registers [[$inst findITerm Y] getNet] 1]
    if {[llength $registers]} {
      lappend branches [list $inst [mean_arrival $registers] [llength $registers]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 1 }]]
  set inserted 0
  foreach branch $branches {
    lassign $branch inst mean count
    set stages [expr {int(round(($latest - $mean) / 22.0))}]
    puts [format "%s: branch %s, %d registers at %.1f ps, latest branch %.1f ps, %d delay stages" \
      $clock [$inst getName] $count $mean $latest $stages]
    if {$stages < 1} {
      continue
    }
    lassign [$inst getLocation] bx by
    delay_chain [$inst findITerm A] $stages ${clock}_balance_[$inst getName] $bx $by
    incr inserted $stages
  }
  estimate_parasitics -placement
  foreach branch $branches {
    set inst [lindex $branch 0]
    set registers [tree_registers [[$inst findITerm Y] getNet] 1]
    puts [format "%s: branch %s at %.1f ps after %d stages in all" $clock [$inst getName] [mean_arrival $registers] $inserted]
  }
}

# partition clock pins (LMX_BLOCK_CLOCK_BUFFERS)
# the tree builder reached each pair of partition core_clk pins from one buffer, up to 123 um
# away, and the clock arrived at the pin with about 94 ps of slew, where the partition's view is
# written for a sharp edge: flat timing read the partition's launch 20 ps later than its view
# (lmx_top/route@b323b13); each pin gets a buffer at the pin and repeaters evenly along the way
# from its driver, one at least and as many as keep each stretch within LMX_BLOCK_CLOCK_BUFFERS
# (um); with one repeater halfway on 225 um, partition 3's first stretch of 112 um reached its
# repeater with 223 ps of slew after 74 ps of wire at global route, and the pin came 55 ps after
# partition 0's, which the placement estimate had put level (lmx_top trial of the flow files of
# a783f36 with the bond region and the output buffers)
if {[info exists ::env(LMX_BLOCK_CLOCK_BUFFERS)]} {
  set reach $::env(LMX_BLOCK_CLOCK_BUFFERS)
  # the tree builder splits the four pins of a row up and down: the buffer that fed partitions
  # 2 and 3 stood at y = 3.8 um below the partitions, and the one for 0 and 1 at the die's top
  # edge, so that each pin's path ran round a partition (34.7 fF and 55.7 ps in one stretch at
  # global route, with repeaters every 60 um; the same trial); a buffer whose loads are all
  # partition clock pins moves to their mean, just above the partitions, and the buffers with a
  # single load above it go evenly along the way from the first buffer above that has more
  # loads, so that the branches run along the band's lowest rows
  set block_drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeregfile* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && [$net getFirstOutput] ne "NULL" && [$net getITermCount] > 2} {
        dict lappend block_drivers [[$net getFirstOutput] getInst] $iterm
      }
    }
  }
  dict for {driver iterms} $block_drivers {
    set output [[$driver findITerm Y] getNet]
    if {[$output getITermCount] != [llength $iterms] + 1 || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set mx 0.0
    set my 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok px py
      set mx [expr {$mx + double($px) / [llength $iterms]}]
      set my [expr {max($my, $py + 1000)}]
    }
    set chain {}
    set current $driver
    while {1} {
      set input [[$current findITerm A] getNet]
      set above [$input getFirstOutput]
      if {$above eq "NULL"} {
        set anchor ""
        break
      }
      set anchor [$above getInst]
      if {[$input getITermCount] != 2 || ![string match BUF* [[$anchor getMaster] getName]]} {
        break
      }
      lappend chain $anchor
      set current $anchor
    }
    if {$anchor eq ""} {
      continue
    }
    lassign [$anchor getLocation] ax ay
    $driver setLocation [expr {round($mx)}] $my
    $driver setPlacementStatus PLACED
    set count [llength $chain]
    set index 0
    foreach buffer $chain {
      incr index
      set share [expr {double($index) / ($count + 1)}]
      $buffer setLocation [expr {round($mx + ($ax - $mx) * $share)}] [expr {round($my + ($ay - $my) * $share)}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "clock driver %s of %d partition pins moved to (%.1f, %.1f) um, %d buffers above it between it and %s" \
      [$driver getName] [llength $iterms] [expr {$mx / 1000.0}] [expr {$my / 1000.0}] $count [$anchor getName]]
  }
  set block_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeregfile* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      # the single-load fclk pins already have a buffer at the pin (clock ports stage)
      if {[$net getITermCount] <= 2} {
        continue
      }
      lassign [$driver getLocation] dx dy
      lassign [$iterm getAvgXY] ok px py
      set py [expr {$py + 1000}]
      set name [$inst getName]_[[$iterm getMTerm] getName]
      set distance [expr {(abs($px - $dx) + abs($py - $dy)) / 1000.0}]
      set repeaters [expr {max(1, int(ceil($distance / $reach)) - 1)}]
      set pin_net [new_clock_net ${name}_pin]
      $iterm disconnect
      set input $net
      for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set middle [new_clock_net ${name}_middle_$index]
        new_buffer BUFx16f_ASAP7_75t_L ${name}_repeater_$index [expr {round($dx + ($px - $dx) * $share)}] \
          [expr {round($dy + ($py - $dy) * $share)}] $input $middle
        set input $middle
      }
      new_buffer BUFx16f_ASAP7_75t_L ${name}_pin_buffer $px $py $input $pin_net
      $iterm connect $pin_net
      puts [format "clock pin %s/%s: %d repeaters and a pin buffer, %.1f um from %s" [$inst getName] \
        [[$iterm getMTerm] getName] $repeaters $distance [$driver getName]]
      dict lappend block_pins [[$iterm getMTerm] getName] $iterm
    }
  }
  # the outer partitions lie twice as far from the tree's buffers as the inner ones, which came
  # 26 ps earlier at SS with the placement estimate; delay stages ahead of each pin buffer bring
  # the pins of one clock level with the latest
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  dict for {pin_name iterms} $block_pins {
    set arrivals {}
    foreach iterm $iterms {
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/$pin_name] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach iterm $iterms arrival $arrivals {
      set stages [expr {int(round(($latest - $arrival) / 22.0))}]
      set name [[$iterm getInst] getName]_$pin_name
      set pin_buffer [[[$iterm getNet] getFirstOutput] getInst]
      lassign [$pin_buffer getLocation] bx by
      if {$stages > 0} {
        delay_chain [$pin_buffer findITerm A] $stages ${name}_balance $bx $by
      }
      puts [format "clock pin %s/%s at %.1f ps, latest %.1f ps, %d delay stages" [[$iterm getInst] getName] $pin_name $arrival $latest $stages]
    }
  }
  estimate_parasitics -placement
  foreach iterms [dict values $block_pins] {
    foreach iterm $iterms {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      puts [format "clock pin %s at %.1f ps after balancing" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}
# SRAM clock pins into their registers' window (LMX_SRAM_CLOCK_WINDOW, ps after the earliest)
# fed from two levels above a leaf, the read clocks of lanes 11 and 10 came 21.5 and 10.9 ps
# before the earliest serdes_tx_clk register at SS and widened its skew to 88.3 ps
# (lmx_top/route@a280091); delay stages ahead of a pin's own buffer bring it into the window,
# and hold repair then pays for the later clock at that SRAM's inputs
if {[info exists ::env(LMX_SRAM_CLOCK_WINDOW)] && $sram_clocks > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set earliest {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if {$master eq "NULL" || [$master isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      dict set earliest [get_name $clock] [tcl::mathfunc::min {*}$arrivals]
    }
  }
  for {set index 1} {$index <= $sram_clocks} {incr index} {
    set buffer [$block findInst sram_clock_buffer_$index]
    set pin_iterm ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin_iterm $iterm
      }
    }
    set pin [get_pins [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set target [expr {[dict get $earliest $clock] + $::env(LMX_SRAM_CLOCK_WINDOW)}]
    set before [get_property $pin arrival_max_rise]
    lassign [$buffer getLocation] bx by
    set stages 0
    while {[get_property $pin arrival_max_rise] < $target && $stages < 6} {
      incr stages
      delay_chain [$buffer findITerm A] 1 sram_clock_delay_${index}_$stages $bx $by
      estimate_parasitics -placement
    }
    puts [format "clock pin %s (%s): %.1f ps, earliest register %.1f ps, %d delay stages, %.1f ps after" \
      [get_full_name $pin] $clock $before [dict get $earliest $clock] $stages [get_property $pin arrival_max_rise]]
  }
}

# scan chains in tree order, ahead of the first repair, which left the resizer holding pins
# that the restitch deletes (ORD-2018)
if {[info exists ::env(LMX_RESTITCH)]} {
  source flow/restitch.tcl
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# constraints again, with port budgets at the built tree's mean arrival
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]


# repair at the slow and the fast corner
# LMX_HOLD_EXTRA adds hold uncertainty to named clocks for this repair only: at the top, hclk's
# gated branch reads up to 35 ps later against its free branch with global-route parasitics
# than with the placement estimate, and hold repair after global routing did not finish one
# pass in 15 minutes; hclk's paths have nanoseconds of setup slack to give (the constraints set
# 10 ps of hold uncertainty on every clock)
foreach {clock extra} [expr {[info exists ::env(LMX_HOLD_EXTRA)] ? $::env(LMX_HOLD_EXTRA) : {}}] {
  set_clock_uncertainty -hold [expr {10.0 + $extra}] [get_clocks $clock]
  puts "hold uncertainty of $clock raised by $extra ps for the repair"
}
# the raised margin is meant for register paths: on the AHB's combinational input-to-output
# paths it put hold buffers on the setup-critical ahb_hwdata to ahb_hresp path, which then
# missed setup by 104 ps (lmx_top/route@618c92e); those paths keep the constraints' margin,
# restored with the constraints after the repair
if {[info exists ::env(LMX_HOLD_EXTRA)]} {
  set_false_path -hold -from [all_inputs -no_clocks] -to [all_outputs]
}
# LMX_HOLD_SKIP_INPUTS (port patterns): inputs whose paths hold repair leaves alone, restored with
# the constraints after the repair; the UCIe capture paths read about 12 ps of hold slack at SS
# here, where the placement estimate puts the capture trunk 13 ps later than extraction does and
# its slew 10 ps slower, and the repair here and at global route put delay cells on 106 of the
# 272 bits; the routed bits without a cell held 41 ps at SS and 112 ps at FF, while the ones
# with a cell took the module's data-minus-clock band to 135 ps against 50 (flat timing of
# lmx_top/route@b85595c); sign-off and the flat check time these paths in full
proc lmx_hold_skip_inputs {} {
  if {[info exists ::env(LMX_HOLD_SKIP_INPUTS)]} {
    set ports [get_ports $::env(LMX_HOLD_SKIP_INPUTS)]
    set_false_path -hold -from $ports
    puts "hold repair leaves [llength $ports] inputs alone"
  }
}
lmx_hold_skip_inputs
estimate_parasitics -placement
# LMX_SLEW_MARGIN (percent) repairs slew below the limit, for what routing adds: the routed top
# had 148 pins over 320 ps at SS after repair to the limit itself (lmx_top/route@d26f4ec)
repair_design -slew_margin [expr {[info exists ::env(LMX_SLEW_MARGIN)] ? $::env(LMX_SLEW_MARGIN) : 0}]
# LMX_SETUP_MARGIN keeps setup slack in hand for what routing takes (the partition's out_data
# outputs lost about 20 ps from global to detailed route)
set setup_margin [expr {[info exists ::env(LMX_SETUP_MARGIN)] ? $::env(LMX_SETUP_MARGIN) : 0}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# the default limit of 20% of the cells in buffers stopped the top's repair at 6,440
# LMX_HOLD_CELLS frees the kit's delay cells for this repair alone; as repeaters they are too
# weak (an HB1xp67 left 333 ps of slew at four pins on lmx_top/route@ab95cf4), so the slew of
# every pin is repaired again without them
if {[info exists ::env(LMX_HOLD_CELLS)]} {
  unset_dont_use $::env(LMX_HOLD_CELLS)
}
repair_timing -hold -hold_margin $::env(LMX_HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 40
if {[info exists ::env(LMX_HOLD_CELLS)]} {
  set_dont_use $::env(LMX_PLACE_DONT_USE)
  repair_design -slew_margin [expr {[info exists ::env(LMX_SLEW_MARGIN)] ? $::env(LMX_SLEW_MARGIN) : 0}]
  set delay_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      incr delay_cells
    }
  }
  puts "hold repair: $delay_cells delay cells"
  report_check_types -max_slew -violators
}
detailed_placement
check_placement -verbose
global_connect
if {[info exists ::env(LMX_HOLD_EXTRA)] || [info exists ::env(LMX_HOLD_SKIP_INPUTS)]} {
  source flow/constraints.tcl
  set_propagated_clock [all_clocks]
}

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
# spread of the latest arrival over each clock's register and SRAM clock pins of this level
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property $pin arrival_max_rise] ne "INF" && [get_property $pin arrival_max_rise] ne ""} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $latencies]} {
    puts [format "clock %s: %d pins, arrival %.1f to %.1f ps" [get_name $clock] [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  }
}
write_db $::env(LMX_OUTPUT)
source flow/timing_report.tcl
