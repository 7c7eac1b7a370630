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

# Route, or remove the wires of a net whose pin has no access point and ask for another session
# The router can stop with DRT-1231 on a pin of a net that the repair did not touch, once it rips up that net's
# kept wire beside the new routes. Routed from its guide with the changed nets, such a net passes. The router
# writes nothing back before it ends, so the database in memory is still the one that was read.
set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args -verbose 1]
if { [catch { tee -variable route_log $route_command } message] } {
  if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] } {
    error $message
  }
  set net [[$block findITerm $pin_name] getNet]
  if { [$net getWire] eq "NULL" } {
    error "eco: $pin_name has no access point on [$net getName], which has no wire left"
  }
  odb::dbWire_destroy [$net getWire]
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  puts "eco: route again without the wires of [$net getName], since $pin_name had no access point"
  exit 3
}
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
