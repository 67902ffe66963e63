source scripts/flat_session.tcl

# root of each tree, with its skew and insertion limits in ps; fclk counts from the partition pin
set trees [list \
  core_clk [sta::get_port_pin [get_ports core_clk]] 100.0 595.0 \
  serdes_tx_clk [sta::get_port_pin [get_ports serdes_tx_clk]] 80.0 350.0 \
  hclk [sta::get_port_pin [get_ports hclk]] {} {}]
foreach m {0 1 2 3} {
  lappend trees fclk$m [pin_driver [get_pins u_rxpart$m/fclk]] 80.0 350.0
}

# latest arrival of the rising edge at every register and SRAM clock pin, from the root
foreach {clock root skew_limit insertion_limit} $trees {
  set start [get_property $root arrival_max_rise]
  set latencies {}
  set by_level {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latency [expr {[get_property $pin arrival_max_rise] - $start}]
    lappend latencies $latency
    set level [expr {[regexp {^(u_rxpart\d)/} [get_full_name $pin] -> copy] ? $copy : "top"}]
    dict lappend by_level $level $latency
  }
  if {![llength $latencies]} {
    verdict 0 "$clock: no register reached"
    continue
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$latencies]}]
  set levels [join [lmap level [lsort [dict keys $by_level]] {
    set values [dict get $by_level $level]
    format "%s %d sinks %.0f to %.0f" $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }] ", "]
  if {$skew_limit eq ""} {
    note [format "%-13s insertion %5.1f ps, skew %5.1f ps, no target (%s)" $clock $latest $skew $levels]
    continue
  }
  verdict [expr {$skew <= $skew_limit && $latest <= $insertion_limit}] \
    [format "%-13s insertion %5.1f ps (at most %.0f), skew %5.1f ps (at most %.0f); %s" \
      $clock $latest $insertion_limit $skew $skew_limit $levels]
}

finish
