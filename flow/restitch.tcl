# scan chains again, along the built clock tree's leaves
# stitched by location before placement, a chain crossed a clock leaf every few flops, and the
# later capture clock of the next leaf cost a hold buffer on most Q-to-SI hops (6,220 hold
# buffers at 5,097 endpoints on lmx_rxpart/route@11ab7cf, where every hop met hold with ideal
# clocks by 14 ps or more at FF); each chain now takes whole clock leaves, so that most hops
# stay within one leaf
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
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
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
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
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

# nearest neighbour through a group of flops, from a point
proc nearest_path {flops x y} {
  set order {}
  set remaining $flops
  while {[llength $remaining]} {
    set best 0
    set best_distance 1e30
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      lassign [[lindex $remaining $i] getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $current
    lassign [$current getLocation] x y
  }
  return $order
}

# centre of a group of flops
proc centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# leaves cut into chains
# a domain's leaves are sorted by x and cut into as many columns as it has chains, at the old
# chains' lengths, so that a leaf is split only where a column ends; each chain runs down the
# left half of its column and back up the right half, a leaf at a time, so that both ends sit
# near the scan ports at the top edge (a first form that cut a walk of the whole tree left the
# chain ends up to 118 um from their ports, and a partition's scan_out arrived 491 ps after the
# clock at its pin, 11.5 ps over the top's output budget at the far edge); within a leaf the
# flops go by nearest neighbour from where the chain enters it
set report [open $::env(LMX_SCAN_REPORT) w]
set restitched 0
set hops_across 0
set old_nets {}
dict for {clock members} $chains {
  set by_leaf {}
  set lengths {}
  foreach chain $members {
    foreach inst [lindex $chain 2] {
      dict lappend by_leaf [[$inst findITerm CLK] getNet] $inst
    }
    lappend lengths [llength [lindex $chain 2]]
  }
  set leaves {}
  dict for {leaf flops} $by_leaf {
    lappend leaves [list [lindex [centre $flops] 0] [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]]
  }
  set pool {}
  foreach leaf [lsort -real -index 0 $leaves] {
    lappend pool [lindex $leaf 1]
  }

  foreach chain $members length $lengths {
    lassign $chain port head old_flops tail
    # this column's leaves, the last one split where the column is full
    set parts {}
    set count 0
    while {$count < $length && [llength $pool]} {
      set flops [lindex $pool 0]
      set take [expr {min([llength $flops], $length - $count)}]
      lappend parts [lrange $flops 0 [expr {$take - 1}]]
      if {$take < [llength $flops]} {
        lset pool 0 [lrange $flops $take end]
      } else {
        set pool [lrange $pool 1 end]
      }
      incr count $take
    }
    set placed {}
    foreach part $parts {
      lappend placed [concat [centre $part] [list $part]]
    }
    set placed [lsort -real -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $placed $half end]]
    set box [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set flops {}
    foreach part [concat $down $up] {
      set order [nearest_path [lindex $part 2] $x $y]
      lappend flops {*}$order
      lassign [[lindex $order end] getLocation] x y
    }
    if {[llength $flops] != $length} {
      error "restitch: chain $port gets [llength $flops] flops, had $length"
    }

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
  if {[llength $pool]} {
    error "restitch: [llength [concat {*}$pool]] flops of $clock left over"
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
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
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
