# Static IR estimate on a floorplan or placed database

set root [file normalize [file dirname [info script]]/..]
set platform $root/build/flow/platform/asap7
set out $::env(IR_OUT)
file mkdir $out

# Read the typical corner, the power corner of sign-off
foreach pattern {*_RVT_TT_* *_LVT_TT_* *_SLVT_TT_* fakeram*.lib} {
  foreach lib [glob -nocomplain $platform/lib/NLDM/$pattern] {
    if { ![string match *FAKE* $lib] && ![string match *SRAM* $lib] } {
      read_liberty $lib
    }
  }
}
read_db $::env(IR_DB)
read_sdc $root/constraints/gavle_lmcs_func.sdc
source $platform/setRC.tcl

# Spread and legalize the cells of a floorplan, for this estimate only
# The database is not written, so the flow's own placement starts from the floorplan as before.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "ir_estimate: $unplaced cells not placed, spread by a global placement for this estimate only"
  global_placement -skip_io -density 0.62
  detailed_placement
}
estimate_parasitics -placement

# Switch a fifth of the inputs each cycle, and add 4 mW to each macro
set_power_activity -input -activity 0.2
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004
  }
}
report_power

# Read the feed points that sign-off uses for the configuration
set sources [dict create VDD {} VSS {}]
set rail ""
set file [open $::env(IR_SOURCES)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^(VDD|VSS)\s*=} $line -> rail] } {
    continue
  }
  if { [regexp {^\s*\["M7",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y] } {
    if { $rail eq "" } {
      utl::error FLW 970 "ir_estimate: a feed point before its rail in $::env(IR_SOURCES)"
    }
    dict lappend sources $rail [list $x $y]
  }
}
close $file
foreach rail {VDD VSS} {
  if { [llength [dict get $sources $rail]] == 0 } {
    utl::error FLW 971 "ir_estimate: no $rail feed points in $::env(IR_SOURCES)"
  }
}

# Feed each rail at those points, each a 0.5 um square
set volts [dict create VDD 0.7 VSS 0.0]
foreach rail {VDD VSS} {
  set file [open $out/$rail.loc w]
  foreach point [dict get $sources $rail] {
    puts $file "[lindex $point 0], [lindex $point 1], 0.5, [dict get $volts $rail]"
  }
  close $file
  puts "ir_estimate: $rail fed at [llength [dict get $sources $rail]] points"
}

# Solve each rail and find its worst node
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $out/$rail.loc -voltage_file $out/$rail.volts
  set worst -1.0
  set place {}
  set file [open $out/$rail.volts]
  foreach line [split [read $file] "\n"] {
    set fields [split [string map {" " ""} $line] ","]
    if { [llength $fields] < 6 || ![string is double -strict [lindex $fields end]] } {
      continue
    }
    lassign [lrange $fields end-5 end] instance terminal layer x y voltage
    set drop [expr { $rail eq "VDD" ? 0.7 - $voltage : $voltage }]
    if { $drop > $worst } {
      set worst $drop
      set place [list $instance $layer $x $y]
    }
  }
  close $file
  if { $worst < 0 } {
    utl::error FLW 972 "ir_estimate: no node voltages read from $out/$rail.volts"
  }
  puts [format "ir_estimate: %s worst drop %.1f mV (%.2f%% of 0.7 V) at %s, %s (%s, %s) um" \
    $rail [expr { 1000 * $worst }] [expr { 100 * $worst / 0.7 }] {*}$place]
}
