# Timing repair after the clock tree

# Read the constraints again so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Order each scan chain by clock leaf, then repair the new scan wires
source $::env(GAVLE_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design_helper

# Delay early clock-gate branches
# The tree builder balances gated branches with whole buffers and left some gates' registers about 20 ps
# ahead of the mean register arrival at the slow corner, from which port budgets count. Such a gate gets one
# more buffer ahead of its clock pin.

# Group register arrivals by clock gate
# The arrivals and their mean come from the measure in /opt/signoff/sdc.tcl that the port budgets use.
lassign [::clock_arrival::measure clk] clock arrivals means
set branch_times {}
dict for {pin corners} $arrivals {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend branch_times [$driver getName] [dict get $corners slow]
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Buffer the clock pin of each early gate
set delayed_gates 0
dict for {gate times} $branch_times {
  set early [expr {[dict get $means slow] - [tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$early > 15e-12} {
    incr delayed_gates
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins $gate/CLK] \
      -buffer_name gate_delay_$delayed_gates -net_name gate_delay_clock
  }
}
puts "cts_post: $delayed_gates early clock-gate branches delayed by one buffer"
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize the new cells and tie their supply pins
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
