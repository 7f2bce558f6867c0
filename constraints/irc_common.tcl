# Constraints common to every mode

# Periods by mode
if {$irc_mode eq "shift"} {
  set core_period 10000
  set ahb_period 10000
} else {
  set core_period 1017
  set ahb_period 2500
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB clock
create_clock -name ahb_clk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# Test controls by mode
if {$irc_mode eq "func"} {
  # Hold scan enable and test mode inactive, as in mission mode
  set_case_analysis 0 [get_ports test_se]
  # Test mode is tied low in mission mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$irc_mode eq "shift"} {
  # Hold scan enable active so that every flop shifts
  set_case_analysis 1 [get_ports test_se]
  # Hold test mode active, which releases the core reset and holds the macro enables low
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads. The timing model views are written without them, because write_timing_model counts a
# port's driver into every arc from that port (the clock ports' into every arc) and a port's load into every arc to
# it, and the top level times its own.
if {![info exists irc_port_environment] || $irc_port_environment} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
  set_load 5 [get_ports {smp_* ahb_* dl_in[*] rst_n test_* scan_in[*]}]
  set_load 10 [get_ports lyr_*]
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ahb_clock [at_mean_arrival ahb_clk]

# Sample stream, north
set smp_inputs [get_ports {smp_data[*] smp_tag[*] smp_last smp_valid}]
set_input_delay {*}$core_clock -max 410 $smp_inputs
set_input_delay {*}$core_clock -min 0 $smp_inputs
set_output_delay {*}$core_clock -max 410 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0 [get_ports smp_ready]

# Layer stream, south
set lyr_outputs [get_ports {lyr_data[*] lyr_last lyr_valid}]
set_output_delay {*}$core_clock -max 510 $lyr_outputs
set_output_delay {*}$core_clock -min 0 $lyr_outputs
set_input_delay {*}$core_clock -max 510 [get_ports lyr_ready]
set_input_delay {*}$core_clock -min 0 [get_ports lyr_ready]

# Downlink pass-through, west to east
set_input_delay {*}$core_clock -max 460 [get_ports {dl_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {dl_in[*]}]
set_output_delay {*}$core_clock -max 460 [get_ports {dl_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {dl_out[*]}]

# AHB-Lite slave, south
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_clock -max 1250 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1250 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# Scan ports: chains 0 to 14 shift on the core clock, chain 15 on the AHB clock. Outside shift they carry no traffic,
# and keep half of the core cycle, so that their paths stay constrained.
if {$irc_mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 500
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ahb_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[15]}]

# Test controls reach both domains. Outside shift they get the whole cycle, which their buffer trees need.
if {$irc_mode ne "func"} {
  set test_budget [expr {$irc_mode eq "shift" ? $scan_budget : 0}]
  set test_inputs [get_ports {test_se test_mode}]
  set_input_delay {*}$core_clock -max $test_budget $test_inputs
  set_input_delay {*}$core_clock -min 0 $test_inputs
  set_input_delay {*}$ahb_clock -max $test_budget $test_inputs -add_delay
  set_input_delay {*}$ahb_clock -min 0 $test_inputs -add_delay
}

# Asynchronous core reset: it enters the reset synchronizer, so only its wire delay is bounded and hold is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings: every path between the clocks ends on a synchronizer or on data held stable by a synchronized handshake, so its delay is bounded and hold is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros have only a typical view, so their derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
