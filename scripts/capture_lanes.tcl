source scripts/flat_session.tcl

set spread_limit [setting LMX_LANE_SPREAD_PS 15.0]
set band_limit [setting LMX_LANE_BAND_PS 50.0]
set table {}

foreach m {0 1 2 3} {
  set partition u_rxpart$m
  set clock_start [get_property [pin_driver [get_pins $partition/fclk]] arrival_max_rise]
  lappend table "" [format "%s at %s, ps: worst setup and hold slack, clock spread, latest clock from the fclk pin, data minus clock (dmc) from the pins" $partition $corner]
  lappend table [format "%4s %8s %8s %7s %7s %9s %9s" lane setup hold spread clock dmc_min dmc_max]

  set module_setup {}
  set module_hold {}
  set module_spread {}
  set module_clock {}
  set module_offsets {}
  set faults {}
  for {set lane 0} {$lane < 34} {incr lane} {
    set clock_delays {}
    set offsets {}
    set setup {}
    set hold {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set pin [get_pins "$partition/rx_data\[[expr {8 * $lane + $bit}]\]"]

      # the capture flop is the one register that the pin reaches
      set endpoints [get_fanout -from $pin -flat -endpoints_only]
      if {[llength $endpoints] != 1} {
        lappend faults "[get_full_name $pin] reaches [llength $endpoints] registers"
        continue
      }
      set data [lindex $endpoints 0]
      set clock [get_pins -of_objects [get_cells -of_objects $data] -filter "is_register_clock"]
      if {[llength $clock] != 1} {
        lappend faults "[get_full_name $data] has no single clock pin"
        continue
      }

      set clock_delay [expr {[get_property $clock arrival_max_rise] - $clock_start}]
      set data_delay [expr {[late_arrival $data] - [late_arrival [pin_driver $pin]]}]
      lappend clock_delays $clock_delay
      lappend offsets [expr {$data_delay - $clock_delay}]
      lappend setup [get_property $data slack_max]
      lappend hold [get_property $data slack_min]
    }
    if {[llength $offsets] != 8} continue

    set spread [expr {[tcl::mathfunc::max {*}$clock_delays] - [tcl::mathfunc::min {*}$clock_delays]}]
    set lane_clock [tcl::mathfunc::max {*}$clock_delays]
    set lane_setup [tcl::mathfunc::min {*}$setup]
    set lane_hold [tcl::mathfunc::min {*}$hold]
    lappend module_setup $lane_setup
    lappend module_hold $lane_hold
    lappend module_spread $spread
    lappend module_clock $lane_clock
    lappend module_offsets {*}$offsets
    lappend table [format "%4d %8.1f %8.1f %7.1f %7.1f %9.1f %9.1f" $lane $lane_setup $lane_hold $spread $lane_clock \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  if {[llength $faults] || [llength $module_spread] != 34} {
    verdict 0 "$partition: capture flops of [llength $module_spread] of 34 lanes found [lrange $faults 0 2]"
    continue
  }
  set worst_setup [tcl::mathfunc::min {*}$module_setup]
  set worst_hold [tcl::mathfunc::min {*}$module_hold]
  set widest [tcl::mathfunc::max {*}$module_spread]
  set band [expr {[tcl::mathfunc::max {*}$module_offsets] - [tcl::mathfunc::min {*}$module_offsets]}]
  verdict [expr {$worst_setup >= 0.0 && $worst_hold >= 0.0 && $widest <= $spread_limit && $band <= $band_limit}] \
    [format "%s: 34 lanes, setup %.1f ps, hold %.1f ps, clock spread %.1f ps (at most %.0f), data-minus-clock band %.1f ps (at most %.0f)" \
      $partition $worst_setup $worst_hold $widest $spread_limit $band $band_limit]
  note [format "%s: capture flops see fclk %.1f to %.1f ps after the pin" $partition \
    [tcl::mathfunc::min {*}$module_clock] [tcl::mathfunc::max {*}$module_clock]]
}

lappend report_lines {*}$table
finish
