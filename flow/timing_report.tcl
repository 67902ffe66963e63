# slack per path group, setup and hold
# path objects last only until the next search, so each slack is read at once
set report [open $::env(LMX_TIMING_REPORT) w]

# failing endpoints
# each endpoint's own slack in the group is read, because find_timing_paths -slack_max 0 compares
# with a tolerance and returned a path of +0.0009 ps on the routed partition; endpoints that pass
# in every group are dropped first, since each lookup is slow
set failing_pins [dict create]
foreach side {max min} {
  dict set failing_pins $side [lmap pin [sta::endpoints] { expr {[get_property $pin slack_$side] < 0.0 ? $pin : [continue]} }]
}

foreach group [lsort [sta::path_group_names]] {
  foreach {side label} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $side] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    set total 0.0
    set failing 0
    foreach pin [dict get $failing_pins $side] {
      set pin_slack [sta::endpoint_slack $pin $group $side]
      if {$pin_slack < 0.0} {
        set total [expr {$total + $pin_slack}]
        incr failing
      }
    }
    puts $report [format "%-16s %-5s worst %8s ps  total negative %10.1f ps  failing endpoints %6d" $group $label $slack $total $failing]
  }
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew input_pins} > $::env(LMX_PATH_REPORT)
