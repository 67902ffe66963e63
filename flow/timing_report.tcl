# slack per path group, setup and hold
# path objects last only until the next search, so each slack is read at once
set report [open $::env(LMX_TIMING_REPORT) w]
foreach group [lsort [sta::path_group_names]] {
  foreach {side label} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $side] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    puts $report [format "%-16s %-5s worst %8s ps  total negative %10.1f ps  failing endpoints %6d" $group $label $slack $total $failing]
  }
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew input_pins} > $::env(LMX_PATH_REPORT)
