# Constraint check by mode

# Read the flow procedures and the test-mode gate view
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(GAVLE_ROOT)/flow/gate_view.tcl

# Read each corner's views and the placed design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner [open_gate_view $path]
  }
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# Read the mode's constraints, keeping every message
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|matches nothing|no .* objects|^Error} $messages]

# List the endpoints that no constraint reaches
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
set unconstrained [regexp -all -line {^Warning: There (is|are) \d+} $setup_report]

# Find register endpoints of clocked inputs that have no hold check
# A port held by case analysis is constant in the mode, and a port whose hold the mode cuts by name carries its own
# written reason, so neither is looked at.
set sdc_text [read [open $::env(CHECK_SDC)]]
set hold_cut [regexp -all -inline -line {^set_false_path -hold -from \[get_ports (\S+)\]} $sdc_text]
set hold_cut_ports {}
foreach {line name} $hold_cut {
  lappend hold_cut_ports $name
}
set register_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set unheld {}
set ports_checked 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { [sta::is_clock_src [sta::get_port_pin $port]] || [lsearch -exact $hold_cut_ports $name] >= 0 } {
    continue
  }
  if { [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X" } {
    continue
  }
  incr ports_checked
  set held [dict create]
  foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set held [get_full_name [[$path_end vertex] pin]] 1
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if { [dict exists $register_pins $pin_name] && ![dict exists $held $pin_name] } {
      lappend unheld "$name -> $pin_name"
    }
  }
}
puts "check_constraints: $ports_checked inputs looked at for hold, [llength $unheld] register endpoints without a hold check"
foreach line [lrange $unheld 0 19] {
  puts "check_constraints: no hold check $line"
}

# Report the mode's worst paths
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end

if { $unmatched > 0 || $unconstrained > 0 } {
  utl::error FLW 970 "check_constraints: $mode has $unmatched names that match nothing and $unconstrained check_setup warnings"
}
if { [llength $unheld] > 0 } {
  utl::error FLW 971 "check_constraints: $mode leaves [llength $unheld] register endpoints of clocked inputs without a hold check"
}
puts "check_constraints: $mode matches every name, constrains every endpoint and holds every clocked input"
