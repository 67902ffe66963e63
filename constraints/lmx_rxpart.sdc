set mode [expr {[info exists ::env(LMX_MODE)] ? $::env(LMX_MODE) : "func"}]

set core_func_period 941.0
set fclk_func_period 1000.0
if {$mode eq "shift"} {
  set core_period 10000.0
  set fclk_period 10000.0
} else {
  set core_period $core_func_period
  set fclk_period $fclk_func_period
}

# fclk
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $fclk_period) / 10.0}] [get_clocks fclk]
set_clock_uncertainty -hold 10.0 [get_clocks fclk]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "shift"} {
  # scan shift: chains and clock gates in shift, internal resets held inactive
  set_case_analysis 1 [get_ports scan_en]
  # scan shift: reset synchronizers are outside the chains, so test_mode masks them
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional operation: scan multiplexers and clock gate test enables off
  set_case_analysis 0 [get_ports scan_en]
  # functional operation: internal resets follow their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
if {![info exists ::env(LMX_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ucie receive, timed against the fclk pin
set_input_delay -clock fclk -max 550.0 [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock fclk -min 250.0 [get_ports {rx_data[*] rx_valid}]

# core_clk outputs reach the pin within 150 ps of the edge
set core_outside [at_mean_arrival core_clk]
set core_outputs [get_ports {out_data[*] out_marker out_level[*] out_resync}]
set_output_delay {*}$core_outside -max [expr {$core_func_period - 150.0}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# pop from the bond, 550 ps after the edge and never before the bond's clock-to-output
set_input_delay {*}$core_outside -max 550.0 [get_ports pop]
set_input_delay {*}$core_outside -min 25.0 [get_ports pop]

# fclk outputs to the register file
# these cross into hclk at the top, where one fclk period bounds them from this clock's
# registers; the partition takes 400 ps of it up to the pin, as on its asynchronous inputs
set fclk_outside [at_mean_arrival fclk]
set fclk_outputs [get_ports {cfg_ack prbs_ack prbs_count[*] ovf_toggle fclk_in_reset}]
set_output_delay {*}$fclk_outside -max [expr {$fclk_func_period - 400.0}] $fclk_outputs
set_output_delay {*}$fclk_outside -min 0.0 $fclk_outputs

# scan chains, 0 to 7 on fclk and 8 on core_clk
foreach {outside chains} [list $fclk_outside {0 1 2 3 4 5 6 7} $core_outside {8}] {
  set scan_inputs [get_ports [lmap chain $chains { format "scan_in\[%d\]" $chain }]]
  set scan_outputs [get_ports [lmap chain $chains { format "scan_out\[%d\]" $chain }]]
  set_input_delay {*}$outside -max 200.0 $scan_inputs
  set_input_delay {*}$outside -min 25.0 $scan_inputs
  set_output_delay {*}$outside -max 200.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# asynchronous inputs
# the register file holds cfg_data, prbs_lane and prbs_clear while their request is high, and
# the requests and raw resets enter through synchronizers; the partition takes 400 ps of the
# crossing bound and leaves the rest to the top
set async_inputs [get_ports {cfg_data[*] cfg_req prbs_lane[*] prbs_clear prbs_req fclk_rst_n core_rst_n}]
set_max_delay -ignore_clock_latency 400.0 -from $async_inputs
# asynchronous inputs: sampled only behind a synchronizer, so no hold relation exists
set_false_path -hold -from $async_inputs

# synchronizer first stages
# a Gray pointer must land within one destination period so that a sample sees at most one
# changed bit; every synchronized signal gets 80% of the destination period, which also keeps
# it under the faster clock's period
foreach {clock other period} [list fclk core_clk $fclk_func_period core_clk fclk $core_func_period] {
  set stages {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match *meta_q* [get_full_name $pin]] && ![string match *rst_sync* [get_full_name $pin]]} {
      lappend stages $pin
    }
  }
  # into the synchronizers of this clock: bounded, whatever the phase of the other clock
  set_max_delay -ignore_clock_latency [expr {0.8 * $period}] -from [get_clocks $other] -to $stages
  # into the synchronizers of this clock: the clocks are asynchronous, so hold is not checked
  set_false_path -hold -from [get_clocks $other] -to $stages
}

# fifo words
# the head registers load an entry only once its write pointer has come through the
# synchronizer, two core cycles or more after the write; one core period bounds the words
set fifo_entries [get_cells u_fifo.entry_*]
set_max_delay -ignore_clock_latency $core_func_period -from $fifo_entries -to [get_clocks core_clk]
# fifo words: qualified by the synchronized pointer, so no hold relation exists
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
