# Gavle-LMCS scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test mode
# Test mode is on for the whole of shift: every clock gate passes its clock and the reset bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views
# The fakeram Liberty is typical only, so its arcs get twice the design's derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Core clock ports
set core [at_mean_arrival clk]
set core_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set core_inputs {}
foreach port [get_ports -filter "direction == input" {rec_* alf_* desc_* aps_* rst_n}] {
  lappend core_inputs $port
}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports scan_in[$chain]]
}
set core_outputs {}
foreach port [get_ports -filter "direction == output" {rec_* dbk_* alf_* desc_* aps_*}] {
  lappend core_outputs $port
}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric clock ports
set fabric [at_mean_arrival hclk]
set fabric_budget [expr {0.4 * [get_property [get_clocks hclk] period]}]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[15]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[15]}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan enable
set_input_delay {*}$core -max $core_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Core and fabric crossings
# No chain crosses between the clocks, and the functional crossings pass through synchronizers or held registers,
# so each direction between registers is bounded to 1 ns in place of a synchronous check, and has no hold check.
# Both exceptions start at registers alone: the tester drives the scan enable on the core clock, and its paths to
# the fabric flip-flops keep a full shift period for setup and their hold check.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]
