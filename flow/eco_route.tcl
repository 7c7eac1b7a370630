# Detailed routing after the repair on the routed database

# Route the changed nets
# The router keeps the wires of the nets that did not change.
if { ![file exists $::env(RESULTS_DIR)/5_4_eco_grt.odb] } {
  puts "eco: nothing to route"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::input_hold_margin 0
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args -verbose 1
if { [detailed_route_num_drvs] > 0 } {
  error "eco: [detailed_route_num_drvs] routing violations left"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Report the misses after repair, with the new wires extracted
# Extraction rewrites the wires in memory, so it comes after the database is written.
proc report_state { label } {
  puts "eco: $label"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_check_types -max_slew -max_capacitance -violators
  puts "eco: $label slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_repaired.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_repaired.spef
}
report_state "after repair"
