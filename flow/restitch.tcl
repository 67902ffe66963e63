# scan chains again, in the order of the built clock tree
# stitched by location before placement, a chain crossed a clock leaf every few flops, and the
# later capture clock of the next leaf cost a hold buffer on most Q-to-SI hops (6,220 hold
# buffers at 5,097 endpoints on lmx_rxpart/route@11ab7cf, where every hop met hold with ideal
# clocks by 14 ps or more at FF); each domain's flops are now walked down its tree, sibling
# branches latest first so that a hop between them launches later than it captures, and
# nearest neighbour within a leaf; the walk is cut into the old chains' lengths
set block [ord::get_db_block]

# the next flop of a chain: the SI pin on this net, through port and repair buffers
proc chain_step {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $iterm]
      }
      set inst [$iterm getInst]
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
  }
  return {none {}}
}

# the load on a flop's output net that leads to the scan output port
proc tail_load {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      lassign [chain_step [[$inst findITerm Y] getNet]] kind object
      if {$kind eq "port" && $object eq $port} {
        return $iterm
      }
    }
  }
  error "restitch: no path from [$net getName] to [$port getName]"
}

# old chains: head net, flops and the load that reaches the scan output
set chains {}
dict for {clock ports} $::env(LMX_SCAN_CHAINS) {
  foreach port $ports {
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set head ""
    set flops {}
    while {1} {
      lassign [chain_step $net] kind object
      if {$kind ne "flop"} {
        break
      }
      if {$head eq ""} {
        set head [$object getNet]
      }
      set inst [$object getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$kind ne "port" || $object ne $scan_out || $head eq ""} {
      error "restitch: chain $port does not run from scan_in to scan_out"
    }
    dict lappend chains $clock [list $port $head $flops [tail_load $net $scan_out]]
  }
}

# arrival of a flop's clock
proc clock_arrival {inst} {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return 0.0
  }
  return $arrival
}

# the flops of one domain below a clock net, as {mean_arrival flops}
proc tree_walk {net chained} {
  upvar $chained in_chain
  set branches {}
  set leaf_flops {}
  foreach iterm [$net getITerms] {
    set is_clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {![$iterm isInputSignal] && !$is_clock} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CLKBUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      if {[info exists in_chain([$inst getName])] && [$inst findITerm CLK] eq $iterm} {
        lappend leaf_flops [list [clock_arrival $inst] $inst]
      }
      continue
    }
    if {$output ne "NULL"} {
      set branch [tree_walk $output in_chain]
      if {[llength [lindex $branch 1]]} {
        lappend branches $branch
      }
    }
  }

  # nearest neighbour through the leaf's own flops, from the latest
  set order {}
  if {[llength $leaf_flops]} {
    set remaining [lsort -real -decreasing -index 0 $leaf_flops]
    set current [lindex $remaining 0 1]
    set remaining [lrange $remaining 1 end]
    lappend order $current
    while {[llength $remaining]} {
      lassign [$current getLocation] x y
      set best 0
      set best_distance 1e30
      for {set i 0} {$i < [llength $remaining]} {incr i} {
        lassign [[lindex $remaining $i 1] getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set current [lindex $remaining $best 1]
      set remaining [lreplace $remaining $best $best]
      lappend order $current
    }
    set total 0.0
    foreach flop $leaf_flops {
      set total [expr {$total + [lindex $flop 0]}]
    }
    lappend branches [list [expr {$total / [llength $leaf_flops]}] $order]
  }

  set flops {}
  set total 0.0
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch mean members_below
    set total [expr {$total + $mean * [llength $members_below]}]
    lappend flops {*}$members_below
  }
  return [list [expr {[llength $flops] ? $total / [llength $flops] : 0.0}] $flops]
}

# the walk cut into chains
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $::env(LMX_SCAN_REPORT) w]
set restitched 0
set hops_across 0
set old_nets {}
dict for {clock members} $chains {
  array unset in_chain
  set lengths {}
  foreach chain $members {
    foreach inst [lindex $chain 2] {
      set in_chain([$inst getName]) 1
    }
    lappend lengths [llength [lindex $chain 2]]
  }
  set order [lindex [tree_walk [[$block findBTerm $clock] getNet] in_chain] 1]
  if {[llength $order] != [array size in_chain]} {
    error "restitch: the walk of $clock found [llength $order] of [array size in_chain] chained flops"
  }

  set start 0
  foreach chain $members length $lengths {
    lassign $chain port head old_flops tail
    set flops [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set previous $head
    set previous_leaf ""
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_across
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
      incr restitched
    }
    $tail disconnect
    $tail connect $previous

    puts $report [format "chain %d %s %d flops" $port $clock [llength $flops]]
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

# repair buffers of the old chains that now drive nothing
# their nets are deleted only after the parasitics have been estimated again, since the
# resizer keeps the nets whose pins changed and stopped on a deleted one (ORD-2018)
set removed 0
set idle_nets {}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]] &&
         ![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    delete_instance [get_cells [$inst getName]]
    lappend idle_nets [$net getName]
    incr removed
    set net $upstream
  }
}
estimate_parasitics -placement
foreach name $idle_nets {
  delete_net [get_nets $name]
}
puts "restitch: $restitched flops in [llength [concat {*}[dict values $chains]]] chains, $hops_across hops across clock leaves, $removed idle buffers removed"
