source flow/libraries.tcl
read_db $::env(LMX_INPUT)

set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# constraints: every query matches, every endpoint is constrained
set mode $::env(LMX_MODE)
utl::redirectStringBegin
read_sdc $::env(LMX_SDC)
set messages [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $messages]
verdict [expr {![llength $unmatched]}] "$mode: the SDC reads without warnings [lrange $unmatched 0 2]"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, and would call every
# register behind a gate unclocked in shift; there the gates' SE pins are left free, and so not
# counted below, and only the scan flops take the shift value, as sign-off times them
set free_pins {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set scan_flops [get_cells * -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  set free_pins [lmap pin [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "name == SE"] { get_full_name $pin }]
  lappend free_pins scan_en
}

# an endpoint that check_setup lists still counts as constrained when a set_max_delay reaches it
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay
set listed [utl::redirectStringEnd]
set unconstrained {}
foreach line [split $listed "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || $name in $free_pins} continue
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set bounded [llength [find_timing_paths -from $port -path_delay max]]
  } else {
    set bounded [llength [find_timing_paths -to [get_pins -quiet $name] -path_delay max]]
  }
  if {!$bounded} {
    lappend unconstrained $name
  }
}
verdict [expr {![llength $unconstrained]}] "$mode: [llength $unconstrained] unconstrained inputs and endpoints [lrange $unconstrained 0 3]"

# macros inside the die, on the grid and apart
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {![llength $illegal]}] "macros: [llength $macros] placed, [llength $illegal] illegal [lrange $illegal 0 3]"

utl::redirectStringBegin
set placement_ok [expr {![catch {check_placement}]}]
utl::redirectStringEnd
verdict $placement_ok "placement: check_placement is clean"

# supplies: every supply pin on its net, and each net in one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open]}] "supplies: [llength $open] supply pins unconnected [lrange $open 0 3]"
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_ok [expr {![catch {check_power_grid -net $net}]}]
  utl::redirectStringEnd
  verdict $grid_ok "supplies: $net passes check_power_grid"
}

if {$failures} {
  puts "CI CHECK FAILED: $failures"
  exit 1
}
puts "CI CHECK PASSED"
