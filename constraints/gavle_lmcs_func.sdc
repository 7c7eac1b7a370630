# Gavle-LMCS functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# Scan shift and test mode are off in functional mode: the clock gates then follow their enables and the reset
# goes through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# West samples from reconstruction
set core [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" rec_*]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 [get_ports rec_pic_ready]
set_output_delay {*}$core -min 0 [get_ports rec_pic_ready]

# East samples to deblocking
set_output_delay {*}$core -max 400 [get_ports dbk_*]
set_output_delay {*}$core -min 0 [get_ports dbk_*]

# East filter streams
set_input_delay {*}$core -max 450 [get_ports alf_ready]
set_input_delay {*}$core -min 0 [get_ports alf_ready]
set alf_outputs [get_ports -filter "direction == output" alf_*]
set_output_delay {*}$core -max 450 $alf_outputs
set_output_delay {*}$core -min 0 $alf_outputs

# North slice descriptors
set descriptor_inputs [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$core -max 500 $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# North APS stream
set aps_inputs [get_ports -filter "direction == input" aps_*]
set_input_delay {*}$core -max 550 $aps_inputs
set_input_delay {*}$core -min 0 $aps_inputs
set_output_delay {*}$core -max 550 [get_ports aps_ready]
set_output_delay {*}$core -min 0 [get_ports aps_ready]

# North AHB-Lite, with its reset
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 14 shift on the core clock and chain 15 on the fabric clock. The enable is held at 0 here, and shift
# mode times it against the core clock.
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set fabric_scan_budget [expr {0.4 * [get_property [get_clocks hclk] period]}]
for {set chain 0} {$chain < 15} {incr chain} {
  set_input_delay {*}$core -max $core_scan_budget [get_ports scan_in[$chain]]
  set_input_delay {*}$core -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$core -max $core_scan_budget [get_ports scan_out[$chain]]
  set_output_delay {*}$core -min 0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Core reset
# The reset is asynchronous at the pin and enters a two-flop synchronizer, so it is bounded to 1 ns rather than
# timed against either clock, and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Core and fabric crossings
# The AHB request and acknowledge cross through two-flop synchronizers while the address and data registers hold
# still, so each direction between registers is bounded to 1 ns in place of a synchronous check, and has no hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]
