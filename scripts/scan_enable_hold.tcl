# Hold from the scan enable in shift mode

# Read one corner's views, the routed block and that corner's parasitics
set corner $::env(HOLD_CORNER)
set platform $::env(GAVLE_ROOT)/build/flow/platform/asap7/lib/NLDM
set code [dict get {slow SS typ TT fast FF} $corner]
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set found [lsort [glob -nocomplain $platform/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*]]
    if { [llength $found] == 0 } {
      utl::error FLW 990 "scan_enable_hold: no $group $flavour view at $code"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $platform/fakeram_256x64.lib $platform/fakeram7_128x64.lib

# Read the test-mode gate view, so that clock gates held open pass the clock as sign-off times them
source $::env(GAVLE_ROOT)/flow/gate_view.tcl
foreach library $libraries {
  read_liberty [open_gate_view $library]
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if { $::env(HOLD_SPEF) eq "placement" } {
  estimate_parasitics -placement
} else {
  read_spef $::env(HOLD_SPEF)
}
puts "scan_enable_hold: $corner corner, $::env(HOLD_DB), $::env(HOLD_SDC), parasitics $::env(HOLD_SPEF)"

# Find the enable pins of each clock's flip-flops
set slacks {}
foreach clock {hclk clk} {
  set pins [get_pins -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SE"]
  if { [llength $pins] == 0 } {
    utl::error FLW 991 "scan_enable_hold: no scan enable pin on $clock"
  }
  set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set worst_pin ""
  foreach path_end $ends {
    set slack [$path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_pin [get_full_name [[$path_end vertex] pin]]
    }
  }
  if { [llength $ends] != [llength $pins] } {
    utl::error FLW 992 "scan_enable_hold: $corner: [llength $ends] of [llength $pins] enable pins on $clock have a hold check"
  }
  puts [format "scan_enable_hold: %s: %s: %d of %d enable pins checked, worst hold %+.1f ps at %s" \
    $corner $clock [llength $ends] [llength $pins] [expr { $worst * 1e12 }] $worst_pin]
}
