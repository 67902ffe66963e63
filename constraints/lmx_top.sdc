set mode [expr {[info exists ::env(LMX_MODE)] ? $::env(LMX_MODE) : "func"}]

set func_period [dict create core_clk 941.0 fclk0 1000.0 fclk1 1000.0 fclk2 1000.0 fclk3 1000.0 serdes_tx_clk 1000.0 hclk 4000.0]
if {$mode eq "shift"} {
  set period [dict map {clock value} $func_period { expr {10000.0} }]
} else {
  set period $func_period
}

# core_clk
create_clock -name core_clk -period [dict get $period core_clk] [get_ports core_clk]

# fclk0 to fclk3
foreach m {0 1 2 3} {
  create_clock -name fclk$m -period [dict get $period fclk$m] [get_ports fclk$m]
}

# serdes_tx_clk
create_clock -name serdes_tx_clk -period [dict get $period serdes_tx_clk] [get_ports serdes_tx_clk]

# hclk
create_clock -name hclk -period [dict get $period hclk] [get_ports hclk]

# uncertainty, 3% of the period for setup
foreach clock [dict keys $period] {
  set_clock_uncertainty -setup [expr {ceil(0.3 * [dict get $period $clock]) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 10.0 [get_clocks $clock]
}

# on-chip variation; the SRAM has a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# test controls
if {$mode eq "shift"} {
  # scan shift: chains and clock gates in shift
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
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ucie receive, each module against its own fclk pin; shift counts from the mean arrival
foreach m {0 1 2 3} {
  set ucie_outside [expr {$mode eq "shift" ? [at_mean_arrival fclk$m] : [list -clock fclk$m]}]
  set_input_delay {*}$ucie_outside -max 550.0 [get_ports "ucie${m}_rx_data\[*\] ucie${m}_rx_valid"]
  set_input_delay {*}$ucie_outside -min 250.0 [get_ports "ucie${m}_rx_data\[*\] ucie${m}_rx_valid"]
}

# serdes transmit
set serdes_outside [at_mean_arrival serdes_tx_clk]
set_output_delay {*}$serdes_outside -max 400.0 [get_ports {serdes_tx_data[*]}]
set_output_delay {*}$serdes_outside -min 0.0 [get_ports {serdes_tx_data[*]}]

# ahb-lite; hresetn is the synchronous reset of the hclk domain and is timed like the bus
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1800.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1800.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# pass-through
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470.0 [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$core_outside -max 425.0 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pt_out_data[*] pt_out_valid}]

# scan chains: 9m to 9m+7 on fclkm, 9m+8 and 36 to 39 on core_clk, 40 and 41 on serdes_tx_clk, 42 and 43 on hclk
set chain_clock {}
foreach m {0 1 2 3} {
  for {set c 0} {$c < 8} {incr c} {
    dict set chain_clock [expr {9 * $m + $c}] fclk$m
  }
  dict set chain_clock [expr {9 * $m + 8}] core_clk
}
foreach {chain clock} {36 core_clk 37 core_clk 38 core_clk 39 core_clk 40 serdes_tx_clk 41 serdes_tx_clk 42 hclk 43 hclk} {
  dict set chain_clock $chain $clock
}
foreach clock [lsort -unique [dict values $chain_clock]] {
  set scan_inputs {}
  set scan_outputs {}
  dict for {chain owner} $chain_clock {
    if {$owner eq $clock} {
      lappend scan_inputs "scan_in\[$chain\]"
      lappend scan_outputs "scan_out\[$chain\]"
    }
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 200.0 [get_ports $scan_inputs]
  set_input_delay {*}$outside -min 25.0 [get_ports $scan_inputs]
  set_output_delay {*}$outside -max 200.0 [get_ports $scan_outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $scan_outputs]
}

# raw resets
# each reset port feeds only reset synchronizers, here and in the partitions, which assert
# asynchronously and release on their own clock; the bound is the fastest clock's period
set reset_inputs [get_ports {core_rst_n fclk0_rst_n fclk1_rst_n fclk2_rst_n fclk3_rst_n serdes_tx_rst_n}]
set_max_delay -ignore_clock_latency [dict get $func_period core_clk] -from $reset_inputs
# raw resets: sampled only through synchronizers, so no hold relation exists
set_false_path -hold -from $reset_inputs

# partition inputs that cross from hclk
# the register file holds the staged configuration and the PRBS lane while each request is
# high, and the partition synchronizes the requests; the partition's timing view carries its
# own part of the path as setup time at the pin, less the partition's own clock latency up to
# the synchronizer, which -ignore_clock_latency leaves out here; so the bound is the crossing
# less that latency, at most 240 ps at SS (the views' max_clock_tree_path of fclk, 222 ps, and
# 241 ps in flat timing of lmx_top/route@b323b13, where the PRBS lane selects into partition 3
# missed the whole crossing by 21.5 ps while this bound without the latency read 213 ps of slack)
set partition_async [get_pins -of_objects [get_cells {u_rxpart0 u_rxpart1 u_rxpart2 u_rxpart3}] \
  -filter "name =~ cfg_data* || name == cfg_req || name =~ prbs_lane* || name == prbs_clear || name == prbs_req || name == fclk_rst_n || name == core_rst_n"]
set_max_delay -ignore_clock_latency [expr {[dict get $func_period core_clk] - 240.0}] -to $partition_async
# partition inputs from hclk: sampled after the partition's synchronizers, so no hold relation exists
set_false_path -hold -to $partition_async

# synchronizer first stages
# a Gray pointer must land within one destination period, so every synchronized signal is
# bounded by 80% of the destination period, and never above the faster clock's period
foreach clock [dict keys $func_period] {
  set stages {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match *meta_q* [get_full_name $pin]] && ![string match *rst_sync* [get_full_name $pin]]} {
      lappend stages $pin
    }
  }
  if {![llength $stages]} continue
  foreach source [dict keys $func_period] {
    if {$source eq $clock} continue
    set bound [expr {min(0.8 * [dict get $func_period $clock], [dict get $func_period $source])}]
    # into the synchronizers of this clock: bounded, whatever the phase of the source clock
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $source] -to $stages
    # into the synchronizers of this clock: the clocks are asynchronous, so hold is not checked
    set_false_path -hold -from [get_clocks $source] -to $stages
  }
}

# shadow map into the active map
# the active map loads the shadow map only at a marker after the synchronized swap request,
# and the shadow map cannot be written while the request is pending
set shadow_map [get_cells u_map_shadow.*]
set_max_delay -ignore_clock_latency [dict get $func_period core_clk] -from $shadow_map -to [get_clocks core_clk]
# shadow map: held while the request is pending, so no hold relation exists
set_false_path -hold -from $shadow_map -to [get_clocks core_clk]

# idle word and start level into serdes_tx_clk
# the staged words stay unchanged until the acknowledge returns, and the transmit side loads
# them only on its synchronized request
set tx_loaded [get_cells -filter "name !~ *u_load*" u_tx_config.*]
set_max_delay -ignore_clock_latency [dict get $func_period serdes_tx_clk] -from [get_clocks hclk] -to $tx_loaded
# staged transmit configuration: held until acknowledged, so no hold relation exists
set_false_path -hold -from [get_clocks hclk] -to $tx_loaded

# prbs snapshots into hclk
# a partition holds its count while its acknowledge is high, and the register file captures
# it only after the synchronized acknowledge rises
set snapshots [get_pins {u_rxpart0/prbs_count[*] u_rxpart1/prbs_count[*] u_rxpart2/prbs_count[*] u_rxpart3/prbs_count[*]}]
set_max_delay -ignore_clock_latency [dict get $func_period fclk0] -through $snapshots -to [get_clocks hclk]
# prbs snapshots: held while acknowledged, so no hold relation exists
set_false_path -hold -through $snapshots -to [get_clocks hclk]
