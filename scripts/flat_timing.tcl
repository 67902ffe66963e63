source scripts/flat_session.tcl

# worst slack, total negative slack and failing endpoints per path group
# path objects last only until the next search, so each slack is read at once
foreach group [lsort [sta::path_group_names]] {
  foreach {side label} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $side] 0]
    if {$worst eq ""} {
      note [format "%-14s %-5s no paths" $group $label]
      continue
    }
    set slack [get_property $worst slack]

    # -slack_max drops some failing paths in this version, so the worst endpoints are read in
    # growing numbers until one passes
    set count 1000
    while {1} {
      set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count $count -endpoint_path_count 1]
      set negative {}
      foreach path $paths {
        set path_slack [get_property $path slack]
        if {$path_slack < 0.0} {
          lappend negative $path_slack
        }
      }
      if {[llength $negative] < [llength $paths] || [llength $paths] < $count} break
      set count [expr {$count * 10}]
    }
    set total [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
    set failing [llength $negative]
    verdict [expr {$slack >= 0.0}] [format "%-14s %-5s worst %9.1f ps  total negative %11.1f ps  failing endpoints %6d" \
      $group $label $slack $total $failing]
    if {$slack < 0.0} {
      report_checks -path_group [list $group] -path_delay $side -format full_clock_expanded -fields {cap slew input_pins}
    }
  }
}

# endpoints that no constraint reaches
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  set names [lmap line [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}] { string trim $line }]
  verdict 0 "unconstrained endpoints: $count [lrange $names 0 3]"
} elseif {[string trim $unconstrained] eq ""} {
  verdict 1 "unconstrained endpoints: 0"
} else {
  verdict 0 "unconstrained endpoints: check_setup report not understood"
}

finish
