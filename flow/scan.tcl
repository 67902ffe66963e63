source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# clock root of a register: through clock gates and buffers back to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set upstream [$inst findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$inst findITerm A]
    }
    set net [$upstream getNet]
  }
}

# scan flops
# every plain flop becomes its SDFH twin except the first stages of the synchronizers, which
# stay out of the chains; the reset synchronizers have an asynchronous reset and no twin
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[string match *meta_q* $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    connect $scan_flop $pin $net
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"

# scan enable to every flop and clock gate
set scan_en [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    connect $inst SE $scan_en
  }
  if {[string match ICG* $master]} {
    incr gates
  }
}
puts "scan: SE of $gates clock gates on scan_en"

# locations for the stitching
set_dont_use $::env(DONT_USE_CELLS)
global_placement -skip_io -density $::env(LMX_PLACE_DENSITY)

# chains by domain
# each domain's flops are cut into as many columns as it has chains; a chain runs down the
# left half of its column and back up the right half, so that both ends sit near the top edge,
# where its ports are
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

set report [open $::env(LMX_SCAN_REPORT) w]
dict for {clock chains} $::env(LMX_SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan: no flops on $clock"
  }
  set members [lsort -real -index 0 [dict get $flops $clock]]
  set count [llength $chains]
  set total [llength $members]
  for {set c 0} {$c < $count} {incr c} {
    set column [lrange $members [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $column $half end]]
    set order [concat $down $up]

    set port [lindex $chains $c]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 2]
      connect $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # the output's tied-low driver is left without loads: remove it, back to the tie cell
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 &&
           [llength [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 0} {
      set upstream "NULL"
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set input [$driver findITerm A]
          set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
      set tied $upstream
    }
    puts $report [format "chain %d %s %d flops" $port $clock [llength $order]]
    foreach flop $order {
      puts $report "  [[lindex $flop 2] getName]"
    }
  }
  dict unset flops $clock
}
close $report

if {[dict size $flops]} {
  error "scan: flops on clocks without chains: [dict keys $flops]"
}

# scan outputs that tied low in the netlist may leave the tie cell without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

write_db $::env(LMX_OUTPUT)
