set corner $::env(LMX_CORNER)
set mode $::env(LMX_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_rxpart0 u_rxpart1 u_rxpart2 u_rxpart3}
set failures 0

proc verdict {ok text} {
  set line [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  puts $line
  lappend ::report_lines $line
  if {!$ok} {
    incr ::failures
  }
}

proc note {text} {
  set line "INFO  $text"
  puts $line
  lappend ::report_lines $line
}

proc finish {} {
  set file [open $::env(LMX_REPORT) w]
  puts $file [join $::report_lines \n]
  puts $file [expr {$::failures ? "CHECK FAILED: $::failures" : "CHECK PASSED"}]
  close $file
  if {$::failures} {
    puts "CHECK FAILED: $::failures"
    exit 1
  }
  puts "CHECK PASSED"
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# the leaf pin or port that drives a partition pin
proc pin_driver {pin} {
  foreach candidate [get_fanin -to $pin -flat -pin_levels 1] {
    if {[get_property $candidate is_port] || [get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  error "no driver of [get_full_name $pin]"
}

# latest arrival at a pin over both edges
proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# inputs, all required
set top_netlist [setting LMX_TOP_NETLIST build/flow/lmx_top/6_final.v]
set partition_netlist [setting LMX_PARTITION_NETLIST build/flow/lmx_rxpart/6_final.v]
set top_spef [setting LMX_TOP_SPEF build/flow/lmx_top/6_final.spef]
set partition_spef [setting LMX_PARTITION_SPEF build/flow/lmx_rxpart/6_final.spef]
set report_lines [list "corner $corner, mode $mode"]
set missing {}
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
verdict [expr {![llength $missing]}] "inputs: [expr {[llength $missing] ? "missing $missing" : "both netlists and both SPEF files"}]"
if {[llength $missing]} {
  finish
}

# libraries of this corner, as the flow reads them; the SRAM has a typical view only
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# netlists of both levels
read_verilog $top_netlist
read_verilog $partition_netlist
link_design lmx_top

# every copy linked to the partition's netlist
set copies {}
foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 1 && [get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "lmx_rxpart"} {
    lappend copies $name
  }
}
verdict [expr {[llength $copies] == 4}] "link: [llength $copies] of 4 partition copies linked to lmx_rxpart ($copies)"

# no black box with pins; tap and end cells without a timing view carry none
set cell_count [dict create top 0]
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set name [get_full_name $cell]
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      lappend black_boxes "$name ([get_property $cell ref_name])"
    }
    continue
  }
  set level [expr {[regexp {^(u_rxpart\d)/} $name -> copy] ? $copy : "top"}]
  dict incr cell_count $level
}
verdict [expr {![llength $black_boxes]}] "link: [llength $black_boxes] cells without a timing view [lrange $black_boxes 0 3]"
set counts [lmap name $partitions { expr {[dict exists $cell_count $name] ? [dict get $cell_count $name] : 0} }]
verdict [expr {[llength [lsort -unique $counts]] == 1 && [lindex $counts 0] > 0}] \
  "link: [dict get $cell_count top] top cells, partition copies $counts cells"
if {$failures} {
  finish
}

# parasitics, the partition's under each copy
read_spef $top_spef
foreach name $partitions {
  read_spef -path $name $partition_spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed [regexp -all -line {^ \S+$} $annotation]
set counted [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partial]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  }
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  # a driver with no load, such as an unused input or a clock tree's dummy load, needs no parasitics
  set object [expr {[llength [get_ports -quiet $driver]] ? [get_ports $driver] : [get_pins $driver]}]
  if {$section eq "none" && [llength [get_fanout -from $object -flat -pin_levels 1]] == 1} continue
  lappend unannotated $driver
}
if {!$counted || $listed != $none + $partial} {
  verdict 0 "parasitics: annotation report not understood"
} else {
  verdict [expr {![llength $unannotated]}] \
    "parasitics: $none drivers unannotated, $partial partially; [llength $unannotated] with loads [lrange $unannotated 0 3]"
}

# constraints of the top, with the built trees
set ::clock_tree_built 1
read_sdc constraints/lmx_top.sdc
set_propagated_clock [all_clocks]

# the shift mode with its enables free
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1 (the sign-off
# command's notes, 'signoff help closing', asap7), so the shift mode's case analysis left 18,654
# registers behind the gates untimed here (lmx_top/route@b323b13 and @ab95cf4); with scan_en and
# test_mode free, as the flow leaves them, every shift path is timed at the shift clocks together
# with the functional paths, which only adds checks; the two enables, static in this mode, are
# timed for setup from a virtual clock of the shift period, so that their loads are constrained
# endpoints rather than unconstrained ones (with a false path from them, 37,004 read as
# unconstrained), and so that the crossing bounds between the real clocks do not take them in
# (from hclk's edge they met the 1,000 ps bound to the serdes_tx_clk registers)
if {$mode eq "shift"} {
  set enables [get_ports {scan_en test_mode}]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  create_clock -name shift_enables -period [get_property [get_clocks core_clk] period]
  set_input_delay 0.0 -clock shift_enables $enables
  # static enables: no hold relation exists
  set_false_path -hold -from $enables
}

# partition exceptions in the flat netlist
# the top's bound on the inputs from hclk ends at the partition pins, which are no endpoints
# here, so it is set through them; it covers the crossing up to the partition's first flops
set partition_async [get_pins -of_objects [get_cells $partitions] \
  -filter "name =~ cfg_data* || name == cfg_req || name =~ prbs_lane* || name == prbs_clear || name == prbs_req || name == fclk_rst_n || name == core_rst_n"]
set_max_delay -ignore_clock_latency [dict get $func_period core_clk] -through $partition_async
# partition inputs from hclk: sampled after the partition's synchronizers, so no hold relation exists
set_false_path -hold -through $partition_async
# the partition's fifo words, which its own constraints bound and the top sees only in its timing view
set fifo_entries [get_cells [lmap name $partitions { format "%s/u_fifo.entry_*" $name }]]
set_max_delay -ignore_clock_latency [dict get $func_period core_clk] -from $fifo_entries -to [get_clocks core_clk]
# fifo words: qualified by the synchronized write pointer, so no hold relation exists
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
verdict [expr {[llength $partition_async] && [llength $fifo_entries]}] \
  "partition exceptions: [llength $partition_async] input pins from hclk, [llength $fifo_entries] fifo entry flops"
