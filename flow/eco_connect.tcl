# connection ECO on the routed top, after the hold ECO
#
# 1. Input pins that the placement stage put on another unit's net go back to the net of their
#    synthesized driver. LMX_ECO_CONNECT names a file with one line for each pin: the pin
#    (instance/pin) and the driver's output pin that the synthesized netlist connects it to,
#    with flattened names as the netlist writes them. The placement stage's first
#    repair_design put two inverters on the buffered nets of other registers
#    (lmx_top/route@e9e86cd, found by 'make -f flow/Makefile connectivity'). The stage stops if
#    a pin or driver is missing, or if a pin already reads its driver's net.
# 2. Instances whose name holds a bus index followed by more characters, such as the partition
#    output buffers that flow/clock_ports.tcl names after their pin ('u_rxpart0_out_level[0]_
#    buffer8740'), lose the brackets: the SPEF readers did not match them, and the 20 nets at
#    those buffers' outputs kept no parasitics in every session that read the SPEF
#    (lmx_top/route@e9e86cd).
# 3. Delay cells at the pins that then miss hold (LMX_ECO_HOLD_CELLS, as in flow/eco_hold.tcl);
#    the reconnected nets keep the extracted parasitics of their other pins.
# 4. The nets of the reconnected pins, their old nets and the nets at every new cell and its row
#    neighbours lose their wires and are routed again, and the rows are filled again.
source flow/libraries.tcl
source flow/eco_slew.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
set block [ord::get_db_block]

# names as the database holds them: brackets of a flattened name are escaped, a port's are not
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_iterm {name} {
  set iterm [$::block findITerm [db_name $name]]
  if {$iterm eq "NULL"} {
    set iterm [$::block findITerm $name]
  }
  if {$iterm eq "NULL"} {
    error "eco connect: pin $name not found"
  }
  return $iterm
}

# 1 and 2 need no timing, and are done before the parasitics are read, so that the renamed
# buffers' pins match nothing stale
set connections {}
set input [open $::env(LMX_ECO_CONNECT)]
while {[gets $input line] >= 0} {
  if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 2} {
    error "eco connect: line not understood: $line"
  }
  lappend connections {*}$words
}
close $input
if {![llength $connections]} {
  error "eco connect: $::env(LMX_ECO_CONNECT) names no pin"
}

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[^\\]*[^\\]\[\d+\]\S} $name]} {
    set new [string map {[ "" ] ""} $name]
    if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
      error "eco connect: $name could not be renamed to $new"
    }
    puts "eco connect: instance $name renamed $new"
    incr renamed
  }
}
puts "eco connect: $renamed instances renamed"

if {[llength $corners] > 1} {
  foreach spef_corner $corners {
    read_spef -corner $spef_corner $::env(LMX_SPEF)
  }
} else {
  read_spef $::env(LMX_SPEF)
}
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
set_dont_use $::env(LMX_PLACE_DONT_USE)
source flow/hold_cells.tcl
lassign $::env(LMX_ECO_HOLD_CELLS) cell step setup_cost margin

remove_fillers
set held {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# the connections, inside the incremental route so that its nets are marked for routing
set old_nets {}
set reconnected {}
foreach {pin driver} $connections {
  set iterm [find_iterm $pin]
  set source [find_iterm $driver]
  set old [$iterm getNet]
  set new [$source getNet]
  if {$new eq "NULL" || [$source getIoType] ne "OUTPUT"} {
    error "eco connect: $driver is not a driven output"
  }
  if {$old ne "NULL" && [$old getId] == [$new getId]} {
    error "eco connect: $pin already reads [$new getName]"
  }
  set old_name [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  $iterm disconnect
  $iterm connect $new
  puts "eco connect: $pin moved from $old_name to [$new getName], driven by $driver"
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  lappend reconnected [$iterm getInst]
}

# hold at the new connections and wherever else it misses
set inserted 0
set rounds [expr {[info exists ::env(LMX_ECO_HOLD_ROUNDS)] ? $::env(LMX_ECO_HOLD_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  set added [lmx_hold_cells $margin $cell $step $setup_cost 20.0 6 connect_hold_r$round]
  puts "eco connect: round $round, $added delay cells"
  incr inserted $added
  detailed_placement
  if {$added == 0} {
    break
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] || [[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    lappend new_cells $inst
  }
}
set unrouted [lmx_eco_unroute $block [concat $new_cells $reconnected]]
foreach net $old_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco connect: [expr {[llength $connections] / 2}] pins reconnected, $inserted delay cells, about $unrouted nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter 64 -verbose 1
lmx_eco_fill
check_placement -verbose
write_db $::env(LMX_OUTPUT)
