source flow/libraries.tcl
read_db $::env(LMX_INPUT)

set level $::env(LMX_LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc side {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    bottom [expr {$y - [$::die yMin]}] top [expr {[$::die yMax] - $y}] \
    left [expr {$x - [$::die xMin]}] right [expr {[$::die xMax] - $x}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

# settings held to the specification
set expected_layer [dict get {partition M6 top M7} $level]
verdict [expr {[lindex [split $::env(LMX_SIGNAL_LAYERS) -] end] eq $expected_layer}] \
  "routing layers: flow routes signals on $::env(LMX_SIGNAL_LAYERS), up to $expected_layer"
if {$level eq "partition"} {
  verdict [expr {$::env(LMX_UTILIZATION) == 0.58}] "utilization setting $::env(LMX_UTILIZATION), specified 0.58"
}

# routing layers in the database: pins, supply wires and signal wires
set top_level [[[ord::get_db_tech] findLayer $expected_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
verdict [expr {![llength $above]}] "routing layers: no pin or supply wire above $expected_layer ([llength $above] found)"

# utilization of the core by standard cells
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
if {$level eq "partition"} {
  # the placed partition lacks the tree and the repairs that the core was sized for, so the
  # routed band of 56 to 64% is scaled down by the growth setting
  set growth [expr {[info exists ::env(LMX_CELL_GROWTH)] ? $::env(LMX_CELL_GROWTH) : 0.0}]
  verdict [expr {$growth >= 1.0 && $utilization >= 0.56 / $growth && $utilization <= 0.64 / $growth}] \
    [format "utilization %.1f%% of the rows before the tree and repairs, growth %s to the routed 58%% (%.1f to %.1f%%)" \
      [expr {100 * $utilization}] $growth [expr {$growth > 0 ? 56.0 / $growth : 0}] [expr {$growth > 0 ? 64.0 / $growth : 0}]]
} else {
  puts [format "INFO  utilization %.1f%% of the rows" [expr {100 * $utilization}]]
}

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] "placement: $unplaced instances unplaced"

# pin sides by interface
if {$level eq "partition"} {
  set sides {{^(fclk|fclk_rst_n|rx_data\[\d+\]|rx_valid)$} bottom {.*} top}
} else {
  set sides {
    {^(ucie\d_rx_.*|fclk\d|fclk\d_rst_n|pt_out_.*)$} bottom
    {^(serdes_tx_.*|pt_in_.*)$} top
    {^(ahb_.*|hclk|hresetn|core_clk|core_rst_n)$} left
    {^(scan_.*|test_mode)$} right
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} {
      if {[side $bterm] ne $edge} {
        lappend misplaced "$name ([side $bterm], wants $edge)"
      }
      break
    }
  }
}
verdict [expr {![llength $misplaced]}] "pin sides: [llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# outline and macros
if {$level eq "top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($ratio - 2.0) < 0.01}] [format "outline %.1f x %.1f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $ratio]

  set partitions {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "lmx_rxpart"} {
      lappend partitions [list [$inst getName] [[$inst getBBox] xMin] $inst]
    } else {
      lappend srams $inst
    }
  }
  set partitions [lsort -integer -index 1 $partitions]
  set order [lmap entry $partitions { lindex $entry 0 }]
  verdict [expr {$order eq {u_rxpart0 u_rxpart1 u_rxpart2 u_rxpart3}}] "partitions in PHY order from the left: $order"
  set lowest [lindex [lsort -integer [lmap entry $partitions { [[lindex $entry 2] getBBox] yMin }]] 0]
  set highest [lindex [lsort -integer [lmap entry $partitions { [[lindex $entry 2] getBBox] yMin }]] end]
  verdict [expr {$lowest == $highest && [um [expr {$lowest - [$die yMin]}]] <= 8.0}] \
    [format "partitions along the bottom, %.2f um above the die edge" [um [expr {$lowest - [$die yMin]}]]]
  set orientations [lsort -unique [lmap entry $partitions { [lindex $entry 2] getOrient }]]
  verdict [expr {$orientations eq "R0"}] "partition orientation: $orientations"
  for {set m 0} {$m < 3} {incr m} {
    set channel [um [expr {[[[lindex $partitions [expr {$m + 1}] 2] getBBox] xMin] - [[[lindex $partitions $m 2] getBBox] xMax]}]]
    verdict [expr {$channel >= 8.0 && $channel <= 12.0}] [format "channel %d-%d %.2f um (at most 12)" $m [expr {$m + 1}] $channel]
  }

  # sram pairs: lane 2j mirrored on the left, 2j+1 upright on the right, under their lane's pins
  set pin_span {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^serdes_tx_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      set lane [expr {$bit / 64}]
      set x [[$bterm getBBox] xMin]
      if {![dict exists $pin_span $lane]} {
        dict set pin_span $lane [list $x $x]
      }
      lassign [dict get $pin_span $lane] low high
      dict set pin_span $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
  }
  set wrong {}
  foreach inst $srams {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      lappend wrong "[$inst getName]: no lane"
      continue
    }
    set want [expr {$lane % 2 ? "R0" : "MY"}]
    set box [$inst getBBox]
    lassign [dict get $pin_span $lane] low high
    set slack [expr {round(15.0 * $dbu)}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "lane $lane [$inst getOrient], wants $want"
    }
    if {[$box xMax] < $low - $slack || [$box xMin] > $high + $slack} {
      lappend wrong "lane $lane not under its pins"
    }
    if {[um [expr {[$die yMax] - [$box yMax]}]] > 4.0} {
      lappend wrong "lane $lane not at the top edge"
    }
  }
  verdict [expr {[llength $srams] == 16 && ![llength $wrong]}] "SRAM pairs: [llength $srams] placed, [llength $wrong] faults [lrange $wrong 0 3]"

  # keep-outs: no row within 1 um of a macro or in a channel
  set crowded 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
      set mbox [$inst getBBox]
      if {[$rbox xMax] > [$mbox xMin] - $dbu && [$rbox xMin] < [$mbox xMax] + $dbu
          && [$rbox yMax] > [$mbox yMin] - $dbu && [$rbox yMin] < [$mbox yMax] + $dbu} {
        incr crowded
      }
    }
  }
  verdict [expr {$crowded == 0}] "keep-outs: $crowded row segments inside a macro's 1 um halo"
} else {
  verdict [expr {![llength $macros]}] "partition holds no macro ([llength $macros] found)"
}

# scan chains, traced from each scan input through SI and QN to a scan output
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set upstream [$driver findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$driver findITerm A]
    }
    set net [$upstream getNet]
  }
  return ""
}

# the next flop of a chain: the SI pin on this net, through port and repair buffers and, on a
# routed database, the hold repair's delay cells
proc next_flop {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      set master [[$inst getMaster] getName]
      if {([string match BUF* $master] || [string match HB* $master]) && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {none {}}
}

set chained {}
set scan_faults {}
set per_clock {}
dict for {clock ports} $::env(LMX_SCAN_CHAINS) {
  foreach port $ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set last ""
    set domains {}
    while {1} {
      lassign [next_flop $net] kind object
      if {$kind ne "flop"} break
      incr length
      set last [$object getName]
      dict set chained $last 1
      dict set domains [clock_root [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
      if {$length > 100000} break
    }
    if {$kind ne "port" || $object ne "scan_out\[$port\]"} {
      lappend scan_faults "chain $port ends at $kind $object"
    }
    if {[dict keys $domains] ne [list $clock]} {
      lappend scan_faults "chain $port mixes [dict keys $domains], wants $clock"
    }
    if {$length == 0 || $length > 1000} {
      lappend scan_faults "chain $port has $length flops"
    }
    if {[string match *meta_q* $last] || [string match *rst_sync* $last]} {
      lappend scan_faults "chain $port ends on synchronizer $last"
    }
    dict lappend per_clock $clock $length
  }
}
set missing 0
set synchronizers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained $name]} {
    incr missing
  }
  if {[dict exists $chained $name] && ([string match *meta_q* $name] || [string match *rst_sync* $name])} {
    incr synchronizers
  }
  if {[string match DFFHQN* $master] && ![string match *meta_q* $name]} {
    incr missing
  }
}
verdict [expr {![llength $scan_faults]}] "scan chains: [dict size $::env(LMX_SCAN_CHAINS)] domains, lengths $per_clock [lrange $scan_faults 0 3]"
verdict [expr {$missing == 0}] "scan chains: $missing flops outside every chain, synchronizer first stages aside"
verdict [expr {$synchronizers == 0}] "scan chains: $synchronizers synchronizer flops in a chain"

# synchronizer stages: from each first stage (meta_q) through inverters and buffers to the next
# flops, the nets' bounding boxes (half perimeter, cell centres) summed, so that a stage placed
# across the die is caught; the bound is the specification's (floorplan)
proc net_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set sync_bound 50.0
set sync_count 0
set sync_over {}
set sync_worst 0
set sync_worst_name none
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match *meta_q* $name] || !([string match DFF* $master] || [string match SDF* $master])} continue
  incr sync_count
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set net [$output getNet]
  set spread 0
  set reached 0
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set spread [expr {$spread + [net_spread $net]}]
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[[$iterm getInst] getMaster] getName]
      if {[string match INV* $load] || [string match BUF* $load] || [string match HB* $load]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        set reached 1
      }
    }
    set net $next
  }
  set spread [um $spread]
  if {!$reached} {
    lappend sync_over "$name reaches no flop"
  } elseif {$spread > $sync_bound} {
    lappend sync_over "$name [format %.1f $spread] um"
  }
  if {$spread > $sync_worst} {
    set sync_worst $spread
    set sync_worst_name $name
  }
}
verdict [expr {$sync_count > 0 && ![llength $sync_over]}] "synchronizers: $sync_count first stages, widest [format %.1f $sync_worst] um to the next stage ($sync_worst_name), at most [format %.0f $sync_bound] um; [llength $sync_over] over [lrange $sync_over 0 3]"

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
