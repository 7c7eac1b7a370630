# Port timing of the block or its model at one corner

# Load the routed block, or its timing models in a wrapper
# The latest model serves max paths and the earliest model min paths, as a parent reads them.
if { $::env(PORTS_DESIGN) eq "routed" } {
  source $::env(GAVLE_ROOT)/scripts/views_load.tcl
} else {
  read_liberty -max $::env(PORTS_LIBERTY)
  read_liberty -min $::env(PORTS_MIN_LIBERTY)
  foreach lef $::env(PORTS_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(PORTS_WRAPPER)
  link_design views_wrapper
}

# Clock the pins in functional mode
# Both designs are timed alike at the pins: ideal clocks there, no drivers, derates or uncertainty, which the
# model leaves to the parent, and the functional mode's 10 fF on every output.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 10 [all_outputs]

# Pick the ports to time
# The routed run picks the first, middle and last port by name of each group among those with a path to or from
# the group's clock, and the model run times the same ports.
set groups {
  west_inputs clk input rec_*
  west_outputs clk output rec_*
  east_outputs clk output dbk_*
  alf_inputs clk input alf_*
  alf_outputs clk output alf_*
  aps_inputs clk input aps_*
  aps_outputs clk output aps_*
  descriptor_inputs clk input desc_*
  descriptor_outputs clk output desc_*
  ahb_inputs hclk input ahb_*
  ahb_outputs hclk output ahb_*
}
set picked {}
if { $::env(PORTS_DESIGN) eq "routed" } {
  foreach {group clock direction pattern} $groups {
    set timed {}
    set names [lmap port [get_ports -filter "direction == $direction" $pattern] { get_full_name $port }]
    foreach port [lsort -dictionary $names] {
      if { $direction eq "input" } {
        set_input_delay 0 -clock $clock [get_ports $port]
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
      }
      if { [llength $ends] > 0 } {
        lappend timed $port
      }
    }
    set count [llength $timed]
    if { $count == 0 } {
      utl::error FLW 963 "views: no port of $group has a path on $clock"
    }
    foreach index [lsort -integer -unique [list 0 [expr { $count / 2 }] [expr { $count - 1 }]]] {
      lappend picked $group $clock $direction [lindex $timed $index]
    }
  }
  set list_file [open $::env(PORTS_LIST) w]
  puts $list_file $picked
  close $list_file
} else {
  set list_file [open $::env(PORTS_LIST)]
  set picked [read $list_file]
  close $list_file
  foreach {group clock direction port} $picked {
    if { $direction eq "input" } {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Time each picked port
# An input gives its setup and hold margins against the clock pin, an output its latest and earliest arrival
# after the clock pin.
proc time_unit { seconds } {
  return [format %.2f [sta::time_sta_ui $seconds]]
}
set table [open $::env(PORTS_TABLE) w]
foreach {group clock direction port} $picked {
  set period [get_property [get_clocks $clock] period]
  foreach side {max min} {
    if { $direction eq "input" } {
      set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
    }
    if { [llength $ends] == 0 } {
      puts $table "$group\t$port\t$clock\t$side\tnone"
      continue
    }
    set slack [time_unit [[lindex $ends 0] slack]]
    if { $direction eq "input" } {
      set value [expr { $side eq "max" ? $period - $slack : -$slack }]
      set quantity [expr { $side eq "max" ? "setup" : "hold" }]
    } else {
      set value [expr { $side eq "max" ? $period - $slack : $slack }]
      set quantity [expr { $side eq "max" ? "latest" : "earliest" }]
    }
    puts $table "$group\t$port\t$clock\t$quantity\t[format %.2f $value]"
  }
}
close $table

# Find the widest spread between the latest and earliest arrival over every output
# A parent that reads the latest model alone sees this spread as hold margin that is not there.
if { $::env(PORTS_DESIGN) eq "routed" } {
  set widest 0.0
  set widest_port ""
  set outputs 0
  foreach {group clock direction pattern} $groups {
    if { $direction ne "output" } {
      continue
    }
    foreach port [get_ports -filter "direction == output" $pattern] {
      # Read each slack before the next search, which frees the path ends of the last one
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max]
      if { [llength $ends] == 0 } {
        continue
      }
      set latest_slack [time_unit [[lindex $ends 0] slack]]
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min]
      if { [llength $ends] == 0 } {
        continue
      }
      set earliest_slack [time_unit [[lindex $ends 0] slack]]
      incr outputs
      set period [get_property [get_clocks $clock] period]
      set spread [expr { $period - $latest_slack - $earliest_slack }]
      if { $spread > $widest } {
        set widest $spread
        set widest_port [get_full_name $port]
      }
    }
  }
  puts [format "views: widest spread of clock-to-output over %d outputs %.2f ps, at %s" $outputs $widest $widest_port]
}
puts "views: timed [expr { [llength $picked] / 4 }] ports of the $::env(PORTS_DESIGN) design into $::env(PORTS_TABLE)"
