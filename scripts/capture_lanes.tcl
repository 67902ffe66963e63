source scripts/flat_session.tcl

set spread_limit [setting LMX_LANE_SPREAD_PS 15.0]
set band_limit [setting LMX_LANE_BAND_PS 50.0]
set table {}

# partition pins by lane, valid last
set lanes {}
for {set lane 0} {$lane < 34} {incr lane} {
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins "rx_data\[[expr {8 * $lane + $bit}]\]"
  }
  dict set lanes $lane $pins
}
dict set lanes valid rx_valid

foreach m {0 1 2 3} {
  set partition u_rxpart$m
  set clock_start [get_property [pin_driver [get_pins $partition/fclk]] arrival_max_rise]

  set rows {}
  set module_setup {}
  set module_hold {}
  set module_spread {}
  set module_clock {}
  set module_offsets {}
  set faults {}
  dict for {lane names} $lanes {
    set clock_delays {}
    set offsets {}
    set setup {}
    set hold {}
    foreach name $names {
      set pin [get_pins -quiet $partition/$name]
      if {[llength $pin] != 1} {
        lappend faults "$partition/$name not found"
        continue
      }

      # the capture flop is the one register that the pin reaches
      set endpoints [get_fanout -from $pin -flat -endpoints_only]
      if {[llength $endpoints] != 1} {
        lappend faults "[get_full_name $pin] reaches [llength $endpoints] registers"
        continue
      }
      set data [lindex $endpoints 0]
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $data] -filter "is_register_clock"]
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
    if {[llength $offsets] != [llength $names]} {
      lappend rows [list $lane [expr {[llength $names] - [llength $offsets]}] [llength $names]]
      continue
    }

    set spread [expr {[tcl::mathfunc::max {*}$clock_delays] - [tcl::mathfunc::min {*}$clock_delays]}]
    set lane_clock [tcl::mathfunc::max {*}$clock_delays]
    set lane_setup [tcl::mathfunc::min {*}$setup]
    set lane_hold [tcl::mathfunc::min {*}$hold]
    set offset_min [tcl::mathfunc::min {*}$offsets]
    set offset_max [tcl::mathfunc::max {*}$offsets]
    lappend module_setup $lane_setup
    lappend module_hold $lane_hold
    lappend module_spread $spread
    lappend module_clock $lane_clock
    lappend module_offsets {*}$offsets
    lappend rows [list $lane $lane_setup $lane_hold $spread $lane_clock $offset_min $offset_max]
  }

  # module verdict
  set measured [llength $module_spread]
  set complete [expr {![llength $faults] && $measured == [dict size $lanes]}]
  if {$measured} {
    set worst_setup [tcl::mathfunc::min {*}$module_setup]
    set worst_hold [tcl::mathfunc::min {*}$module_hold]
    set widest [tcl::mathfunc::max {*}$module_spread]
    set band_start [tcl::mathfunc::min {*}$module_offsets]
    set band [expr {[tcl::mathfunc::max {*}$module_offsets] - $band_start}]
  }
  if {$complete} {
    verdict [expr {$worst_setup >= 0.0 && $worst_hold >= 0.0 && $widest <= $spread_limit && $band <= $band_limit}] \
      [format "%s: 34 lanes and valid, setup %.1f ps, hold %.1f ps, clock spread %.1f ps (at most %.0f), data-minus-clock band %.1f ps (at most %.0f)" \
        $partition $worst_setup $worst_hold $widest $spread_limit $band $band_limit]
    note [format "%s: capture flops see fclk %.1f to %.1f ps after the pin" $partition \
      [tcl::mathfunc::min {*}$module_clock] [tcl::mathfunc::max {*}$module_clock]]
  } else {
    verdict 0 "$partition: capture flops found for $measured of [dict size $lanes] lanes with valid [lrange $faults 0 2]"
  }

  # module table
  lappend table "" [format "%s at %s, in ps: latest fclk from the partition's fclk pin, data minus clock from the partition pins, place in band from the module's lowest offset" \
    $partition $corner]
  lappend table [format "%5s %17s %16s %19s %17s" "" slack fclk "data minus clock" "place in band"]
  lappend table [format "%5s %8s %8s %8s %7s %9s %9s %8s %8s" lane setup hold spread latest min max low high]
  foreach row $rows {
    if {[llength $row] == 3} {
      lassign $row lane missing count
      lappend table [format "%5s  no single capture flop for %d of %d bits" $lane $missing $count]
      continue
    }
    lassign $row lane lane_setup lane_hold spread lane_clock offset_min offset_max
    lappend table [format "%5s %8.1f %8.1f %8.1f %7.1f %9.1f %9.1f %8.1f %8.1f" $lane $lane_setup $lane_hold $spread $lane_clock \
      $offset_min $offset_max [expr {$offset_min - $band_start}] [expr {$offset_max - $band_start}]]
  }
  if {$complete} {
    lappend table [format "widest lane clock spread %.1f ps, at most %.0f ps: %s" $widest $spread_limit \
      [expr {$widest <= $spread_limit ? "met" : "missed"}]]
    lappend table [format "data-minus-clock band %.1f ps, at most %.0f ps: %s" $band $band_limit \
      [expr {$band <= $band_limit ? "met" : "missed"}]]
  } else {
    lappend table "clock spread and band not given, since $measured of [dict size $lanes] lanes were measured"
  }
}

lappend report_lines {*}$table
finish
