# functional ECO on the released routed top: the cones that flow/eco_cones.py lists are built from
# the new netlist's cells, the changed outputs are reconnected, the logic left without loads is
# removed, the new flops join their clock's leaves and scan chains, only the new cells are
# placed, and their nets are routed globally; the detailed route is flow/eco_route.sh
source flow/libraries.tcl
source flow/eco_slew.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(LMX_ECO_REPORT) w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# names as the database holds them: brackets of a flattened name are escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cones
set registers {}
set cells {}
set endpoints {}
set removals {}
set current ""
set input [open $::env(LMX_ECO_CONES)]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    endpoint {
      lappend endpoints [lrange $words 1 end]
    }
    gone {
      error "eco: an endpoint of the release is gone ([lrange $words 1 end]), which this script does not handle"
    }
    remove {
      lappend removals [lindex $words 1]
    }
    register {
      set current [lindex $words 1]
      dict set registers $current [dict create master [lindex $words 2] clock [lindex $words 3] pins {}]
      set kind registers
    }
    cell {
      set current [lindex $words 1]
      dict set cells $current [dict create master [lindex $words 2] pins {}]
      set kind cells
    }
    pin {
      set reference [lrange $words 2 end]
      dict with $kind $current {
        dict set pins [lindex $words 1] $reference
      }
    }
    default {
      error "eco: unread line in $::env(LMX_ECO_CONES): $line"
    }
  }
}
close $input
if {[llength $removals]} {
  error "eco: registers to remove ($removals), which this script does not handle"
}
note "[dict size $registers] registers and [dict size $cells] cells to build, [llength $endpoints] endpoints"

# release nets that the new logic reads
# a reference is 'reg INST PIN' (a register's or a partition's output), 'port NAME', 'cell INST PIN'
# (a gate of the release with the same function, alternatives joined by |) or 'new NET'
proc release_net {reference} {
  foreach alternative [split [join $reference " "] "|"] {
    set words [regexp -all -inline {\S+} $alternative]
    switch [lindex $words 0] {
      reg - cell {
        set inst [find_inst [lindex $words 1]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [lindex $words 2]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        return [$iterm getNet]
      }
      port {
        # an input port's logic hangs after the port's input buffer, never on the port's own
        # net (sign-off's electrical check, port buffers), so the new logic reads the buffer's
        # output
        set bterm [$::block findBTerm [lindex $words 1]]
        if {$bterm eq "NULL"} continue
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT"} {
          return $net
        }
        set buffers {}
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
            lappend buffers [$iterm getInst]
          }
        }
        if {[llength $buffers] != 1} {
          error "eco: input port [lindex $words 1] has [llength $buffers] buffers on its net, which this script does not handle"
        }
        set output [[lindex $buffers 0] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          error "eco: the buffer of input port [lindex $words 1] drives no net"
        }
        return [$output getNet]
      }
    }
  }
  error "eco: no net in the release for '$reference'"
}

# new nets keep the new netlist's names where the release has no net or instance of that name;
# the tool's numbered names take a prefix, since a net named as a release cell breaks the netlist
set new_nets {}
proc new_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set db_name [db_name $name]
  if {[regexp {^_\d+_$} $name] || [$::block findNet $db_name] ne "NULL" || [$::block findInst $db_name] ne "NULL"} {
    set db_name "eco_$db_name"
  }
  set net [odb::dbNet_create $::block $db_name]
  dict set ::new_nets $name $net
  return $net
}

# changed output ports: the new root drives the net that the old root drove, at the input of the
# port's buffers
set detached {}
foreach endpoint $endpoints {
  lassign $endpoint state type name
  if {$type ne "port"} continue
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: port $name has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  note "port $name: old root [[$driver getInst] getName] ($master) detached from [$net getName]"
  lappend detached [$driver getInst]
  $driver disconnect
  set reference [lrange $endpoint 3 end]
  if {[lindex $reference 0] ne "new"} {
    error "eco: port $name takes an existing net ($reference), which this script does not handle"
  }
  dict set new_nets [lindex $reference 1] $net
}
foreach endpoint $endpoints {
  lassign $endpoint state type name pin
  if {$type eq "pin" && $state eq "changed"} {
    error "eco: a changed pin of the release ($name $pin), which this script does not handle"
  }
}

# cells and registers
# the new flops are the scan twins of the new netlist's flops, but for a synchronizer's first stage
set created {}
proc build {name master pins} {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt] && ![string match *meta_q* $name]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst_name [expr {[string match {_*_} $name] ? "eco_$name" : [db_name $name]}]
  if {[$::block findInst $inst_name] ne "NULL"} {
    error "eco: $inst_name exists already"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $inst_name of $master"
  }
  dict for {pin reference} $pins {
    if {[lindex $reference 0] eq "new"} {
      set net [new_net [lindex $reference 1]]
    } else {
      set net [release_net $reference]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::created $inst
  return $inst
}
dict for {name cell} $cells {
  build $name [dict get $cell master] [dict get $cell pins]
}
set flops {}
dict for {name register} $registers {
  dict set flops $name [build $name [dict get $register master] [dict get $register pins]]
}

# logic without loads: the detached roots, then whatever fed only them
set removed 0
set unloaded {}
set queue $detached
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      set loaded 1
    }
  }
  if {$loaded} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend unloaded [[$iterm getNet] getName]
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs $net
    }
  }
  note "removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $queue [$driver getInst]] < 0} {
      set master [[$driver getInst] getMaster]
      if {![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} {
        lappend queue [$driver getInst]
      }
    }
  }
}
note "$removed cells removed without loads"

# clocks: each new flop joins the leaf net of the nearest register of its clock and gate,
# found from the register that the compare named; a clock root is the first port or gate up
# the tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# locations: a new bit of a register vector starts at the centroid of its release siblings, so
# that a synchronizer's stages stay with the other bits in the destination domain; such a flop is
# an anchor. Every other new cell starts at the mean of the release pins and anchors on its nets,
# and cells with only new neighbours at the mean of those, a few rounds. The anchors come first:
# a cell between two anchored flops (a synchronizer's inverter) must follow them, not the
# flops' pin mean, which for a first stage lies at the source domain's toggle
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center $inst]
}
set place {}
set anchors {}
dict for {name register} $registers {
  set pattern [regsub -all {\\\[\d+\\\]} [db_name $name] {\\\\\\[*\\\\\\]}]
  set siblings [lmap inst [$block getInsts] { expr {[string match $pattern [$inst getName]] && [lsearch -exact $created $inst] < 0 ? $inst : [continue]} }]
  if {![llength $siblings]} continue
  set points [lmap inst $siblings { center $inst }]
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  dict set place [dict get $flops $name] [list $x $y]
  lappend anchors [dict get $flops $name]
  note "$name starts among [llength $siblings] siblings"
}
set fixed_points {}
foreach inst $created {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[lsearch -exact $created $neighbour] < 0} {
        lappend points [pin_point $other]
      } elseif {$neighbour ne $inst && [lsearch -exact $anchors $neighbour] >= 0} {
        lappend points [dict get $place $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set fixed_points $inst $points
}
foreach inst $created {
  if {[lsearch -exact $anchors $inst] >= 0} continue
  set points [dict get $fixed_points $inst]
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    dict set place $inst [list $x $y]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $created {
    if {[lsearch -exact $anchors $inst] >= 0} continue
    set points [dict get $fixed_points $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $place $neighbour] && [lsearch -exact $anchors $neighbour] < 0} {
          lappend points [dict get $place $neighbour]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
      dict set place $inst [list $x $y]
    }
  }
}
foreach inst $created {
  if {![dict exists $place $inst]} {
    error "eco: no location for [$inst getName]"
  }
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# clock leaves, now that the flops have a location
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFFHQN* $master]} continue
  if {[lsearch -exact $created $inst] >= 0} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} continue
  dict lappend leaves [clock_root $clock] $inst
}
dict for {name register} $registers {
  set flop [dict get $flops $name]
  set reference [find_inst [dict get $register clock]]
  if {$reference eq "NULL"} {
    error "eco: clock reference [dict get $register clock] not found"
  }
  set root [clock_root [$reference findITerm CLK]]
  lassign [center $flop] x y
  set best ""
  set best_distance 1e30
  foreach other [dict get $leaves $root] {
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  note "clock of $name: [$leaf getName] ($root), beside [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# scan: each new scan flop follows the nearest chained flop of its clock; its successor in the
# chain (a flop's SI, a hold buffer's input or a scan port) moves to the new flop's output
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {([string match BUF* $master] || [string match HB* $master]) && [[$iterm getMTerm] getName] eq "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [chain_successor [$output getNet]] ne ""} {
        return $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return ""
}
set chain_clock {}
set chain_members {}
set chain_order {}
set chain_of {}
set input [open $::env(LMX_SCAN_REPORT)]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) flops$} $line -> chain clock count]} {
    lappend chain_order $chain
    dict set chain_clock $chain $clock
    dict set chain_members $chain {}
  } elseif {[regexp {^\s+(\S+)$} $line -> member]} {
    dict lappend chain_members $chain $member
    dict set chain_of $member $chain
  }
}
close $input
dict for {name register} $registers {
  set flop [dict get $flops $name]
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set root [clock_root [$flop findITerm CLK]]
  lassign [center $flop] x y
  set best ""
  set best_distance 1e30
  foreach other [dict get $leaves $root] {
    if {![dict exists $chain_of [$other getName]]} continue
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chained flop on $root for $name"
  }
  # the flop goes after the chain's last new flop behind best, so that several keep their order
  set previous $best
  set chain [dict get $chain_of [$best getName]]
  set members [dict get $chain_members $chain]
  set position [lsearch -exact $members [$best getName]]
  while {$position + 1 < [llength $members] && [string match eco_new:* [lindex $members [expr {$position + 1}]]]} {
    incr position
    set previous [find_inst [string range [lindex $members $position] 8 end]]
  }
  set from [[$previous findITerm QN] getNet]
  set successor [chain_successor $from]
  if {$successor eq ""} {
    error "eco: no chain successor after [$previous getName]"
  }
  set out_net [[$flop findITerm QN] getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "eco_scan_[$flop getName]"]
    [$flop findITerm QN] connect $out_net
  }
  $successor disconnect
  $successor connect $out_net
  [$flop findITerm SI] connect $from
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  dict set chain_members $chain [linsert $members [expr {$position + 1}] "eco_new:[$flop getName]"]
  dict set chain_of "eco_new:[$flop getName]" $chain
  note "scan: $name in chain $chain after [$previous getName]"
}
# chain report
set output [open $::env(LMX_SCAN_REPORT_OUT) w]
foreach chain $chain_order {
  set members [lmap member [dict get $chain_members $chain] { string map {eco_new: ""} $member }]
  puts $output [format "chain %d %s %d flops" $chain [dict get $chain_clock $chain] [llength $members]]
  foreach member $members {
    puts $output "  $member"
  }
}
close $output

# the fill goes only around the new cells, so that the rest of the die keeps its cells
set reach_x [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set reach_y [expr {[[ord::get_db_tech] getDbUnitsPerMicron]}]
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
  lassign [center $inst] fx fy
  foreach new_inst $created {
    lassign [dict get $place $new_inst] x y
    if {abs($fx - $x) <= $reach_x && abs($fy - $y) <= $reach_y} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
note "$fill_removed fill cells removed around the new cells"

# supplies, then only the new cells are legalized
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

# drivers of new nets over the slew margin with the placement estimate take a stronger drive now,
# so that the repair after the route has nothing to route again: the toggle's inverter drove the
# crossing into hclk over 320 ps with a single drive (a whole-die detailed route for two nets)
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(LMX_PLACE_DONT_USE)
estimate_parasitics -placement
set drivers {}
dict for {name driver} [lmx_eco_slew_pins [expr {320.0 * (1.0 - $::env(LMX_ECO_SLEW_MARGIN) / 100.0)}]] {
  if {[lsearch -exact $created [[sta::sta_to_db_pin $driver] getInst]] >= 0} {
    dict set drivers $name $driver
  }
}
if {[lmx_eco_slew_drivers $drivers $::env(LMX_PLACE_DONT_USE)]} {
  detailed_placement
}
note "[dict size $drivers] new drivers over the slew margin before the route"

foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $created {
  lassign [dict get $place $inst] x y
  lassign [$inst getLocation] nx ny
  set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
note "[llength $created] cells placed, the farthest [format %.1f [expr {$moved / 1000.0}]] um from its start"
check_placement -verbose
write_db $::env(LMX_PLACED_OUTPUT)

# route: the nets of the new cells and of the removed cells' inputs; LMX_ECO_REROUTE_PINS
# (instance/pin) adds the nets of cells whose pins the router found without access (DRT-1231)
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend unloaded [[$iterm getNet] getName]
    }
  }
}
foreach name [regexp -all -inline {\S+} [expr {[info exists ::env(LMX_ECO_REROUTE_PINS)] ? $::env(LMX_ECO_REROUTE_PINS) : {}}]] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    note "pin $name not found"
    continue
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
      lappend unloaded [[$other getNet] getName]
    }
  }
}
set unloaded [lsort -unique $unloaded]

# the ECO's own cells and the nets it touched, for the repair after routing (flow/eco_repair.tcl)
set scope [open $::env(LMX_ECO_SCOPE) w]
foreach inst $created {
  puts $scope "cell [$inst getName]"
}
foreach name $unloaded {
  if {[$block findNet $name] ne "NULL"} {
    puts $scope "net $name"
  }
}
close $scope
foreach name $unloaded {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[llength $unloaded] nets to route again"
global_route -end_incremental -allow_congestion
# the detailed route follows in rounds of its own (flow/eco_route.sh), from this database and
# the list of the nets that it routes
set free [open $::env(LMX_ECO_FREE_OUT) w]
foreach name $unloaded {
  if {[$block findNet $name] ne "NULL"} {
    puts $free $name
  }
}
close $free
write_db $::env(LMX_OUTPUT)

# the legality check comes after the write, since a first run lost its route to an error there
if {[catch {check_placement -verbose} message]} {
  note "check_placement: $message"
  close $report
  exit 1
}
close $report
