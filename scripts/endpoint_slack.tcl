source scripts/flat_session.tcl

# every endpoint's worst setup and hold slack, one line each, for the comparison of two
# databases of one design (scripts/slack_compare.py)
set output [open $::env(LMX_SLACK_TABLE) w]
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    puts $output [format "%s %s %.2f" $label [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  note "$label: [llength $paths] endpoints"
}
close $output
finish
