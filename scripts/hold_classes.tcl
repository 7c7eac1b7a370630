# Hold buffers by path class

# Read the fast corner with the flow's constraints
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source $::env(GAVLE_ROOT)/flow/gavle_lmcs_flow.sdc
set_propagated_clock [all_clocks]
set started [clock seconds]
puts "hold_classes: read $::env(CHECK_DB) at the fast corner"

# Count hold buffers as hold_buffers.tcl does
set block [ord::get_db_block]
set names [lmap inst [$block getInsts] { $inst getName }]
set total [llength [lsearch -all -regexp $names {(^|/)hold[0-9]+$}]]
if { $total == 0 } {
  utl::error FLW 980 "hold_classes: no hold buffer in $::env(CHECK_DB)"
}

proc is_hold { inst } {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

# Buffers, inverters and delay cells pass a path through
proc passes { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_flop { inst } {
  string match SDFH* [[$inst getMaster] getName]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a net back through buffers and inverters to a port, a flip-flop or logic
proc start_of { net } {
  for { set hops 0 } { $hops < 32 && $net ne "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [is_flop $inst] } {
      return [list flop $inst]
    }
    if { ![passes $inst] } {
      return [list logic $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Follow nets forward through buffers and inverters to the pins that end or continue the path
proc ends_of { nets } {
  set ends {}
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_flop $inst] || [string match ICG* [[$inst getMaster] getName]] } {
        lappend ends [list register $iterm]
      } elseif { [[$inst getMaster] isBlock] } {
        lappend ends [list macro $iterm]
      } elseif { [passes $inst] } {
        lappend nets [output_net $inst]
      } else {
        lappend ends [list logic $iterm]
      }
    }
  }
  return $ends
}

# Trace a clock pin back to its clock port
set clock_of_net [dict create]
proc clock_port { net } {
  global clock_of_net
  set key [$net getName]
  if { [dict exists $clock_of_net $key] } {
    return [dict get $clock_of_net $key]
  }
  set port none
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set port [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if { $port eq "none" && $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [passes $inst] } {
      set port [clock_port [[$inst findITerm A] getNet]]
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    }
  }
  dict set clock_of_net $key $port
  return $port
}

proc flop_clock { inst } {
  clock_port [[$inst findITerm CLK] getNet]
}

# Name the worst hold path through a pin by its start and end
proc timed_path { pin_name } {
  set path_ends [sta::find_timing_paths -through [get_pins $pin_name] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    return {}
  }
  set path_end [lindex $path_ends 0]
  set start [get_property $path_end startpoint]
  set end [$path_end pin]
  if { [get_property $start is_port] } {
    set start_kind [list port [get_full_name $start]]
  } else {
    set inst [sta::sta_to_db_inst [$start instance]]
    set start_kind [expr { [is_flop $inst] ? [list flop $inst] : [list logic [get_full_name $start]] }]
  }
  if { [$end is_top_level_port] } {
    set end_kind [list port [get_full_name $end]]
  } else {
    set inst [sta::sta_to_db_inst [$end instance]]
    set end_kind [list register [$inst findITerm [get_property $end lib_pin_name]]]
  }
  return [list $start_kind $end_kind]
}

# Subtract a chain's delay from the worst hold slack through it
# The worst path leaves the chain at the member with the same slack on the same edge and the latest arrival.
proc unbuffered_slack { head members } {
  set head_pin [get_pins [$head getName]/A]
  set slack [get_property $head_pin slack_min]
  if { $slack eq "INF" || $slack > 1e6 } {
    return {}
  }
  set edge [expr { [get_property $head_pin slack_min_rise] == $slack ? "rise" : "fall" }]
  set head_arrival [get_property $head_pin arrival_min_$edge]
  set delay 0
  foreach member $members {
    set member_pin [get_pins [$member getName]/Y]
    if { abs([get_property $member_pin slack_min_$edge] - $slack) > 0.01 } {
      continue
    }
    set delay [expr { max($delay, [get_property $member_pin arrival_min_$edge] - $head_arrival) }]
  }
  expr { $slack - $delay }
}

# Group the hold buffers into chains, each from the buffer whose driver is no hold buffer
set chains {}
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if { $driver ne "NULL" && [is_hold [$driver getInst]] } {
    continue
  }
  set members [list $inst]
  set outputs {}
  for { set at 0 } { $at < [llength $members] } { incr at } {
    set net [output_net [lindex $members $at]]
    lappend outputs $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [is_hold $load] } {
        lappend members $load
      }
    }
  }
  lappend chains [list $inst $members $outputs]
}
puts "hold_classes: [llength $chains] chains, [expr {[clock seconds] - $started}] s"

# Sort each chain by its start and ends
set input_margin_ports {rec_* alf_ready desc_* aps_*}
set classes {scan crossing input_margin input_other function sram other unclassified}
foreach class $classes {
  set count($class) 0
  set chain_count($class) 0
  set margin_only($class) 0
  set unconstrained($class) 0
}
set input_groups [dict create]
set input_slacks {}
# Take the input hold margin from the flow SDC
if { ![info exists ::input_hold_margin] } {
  utl::error FLW 984 "hold_classes: flow/gavle_lmcs_flow.sdc set no input hold margin"
}
set input_margin $::input_hold_margin
set input_margin_only 0
set mixed 0
set links {}
set unclassified {}
foreach chain $chains {
  lassign $chain head members outputs
  set start [start_of [[$head findITerm A] getNet]]
  set ends [ends_of $outputs]

  # Ask the timer where a path through logic starts or ends
  set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
  if { [lindex $start 0] ne "flop" && [lindex $start 0] ne "port" || $end_kinds eq "logic" } {
    lassign [timed_path [$head getName]/A] timed_start timed_end
    if { [lindex $start 0] ni {flop port} && $timed_start ne {} } {
      set start $timed_start
    }
    if { $end_kinds eq "logic" && $timed_end ne {} } {
      set ends [list $timed_end]
    }
  }

  # Find scan inputs, data pins, synchronizer first stages and SRAM pins among the ends
  set scan_ends {}
  set data_ends {}
  set crossing 0
  set sram 0
  set output 0
  foreach end $ends {
    lassign $end kind object
    if { $kind eq "macro" } {
      set sram 1
    } elseif { $kind eq "port" } {
      set output 1
    } elseif { $kind eq "register" } {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if { [is_flop $inst] && $pin eq "SI" } {
        lappend scan_ends $inst
        continue
      }
      lappend data_ends $object
      if { [is_flop $inst] && [string match *u_sync.stage* [$inst getName]] } {
        set crossing 1
      }
      if { [lindex $start 0] eq "flop" && [is_flop $inst] && [flop_clock $inst] ne [flop_clock [lindex $start 1]] } {
        set crossing 1
      }
    }
  }

  # Pick the class, the shortest kind of path first
  lassign $start start_kind start_object
  if { $crossing } {
    set class crossing
  } elseif { $sram } {
    set class sram
  } elseif { [llength $scan_ends] > 0 && $start_kind eq "flop" } {
    set class scan
  } elseif { [llength $scan_ends] > 0 && $start_kind eq "port" && [string match scan_in* $start_object] } {
    set class scan
  } elseif { $start_kind eq "port" && ([llength $data_ends] > 0 || [llength $scan_ends] > 0) } {
    set class input_other
    foreach pattern $input_margin_ports {
      if { [string match $pattern $start_object] } {
        set class input_margin
      }
    }
  } elseif { $start_kind eq "flop" && [llength $data_ends] > 0 } {
    set class function
  } elseif { $output && $start_kind in {flop port} } {
    set class other
  } else {
    set class unclassified
    lappend unclassified "[$head getName] from {$start} to [llength $ends] ends"
  }
  incr count($class) [llength $members]
  incr chain_count($class)
  if { [string match input* $class] } {
    regexp {^[a-z]+} $start_object group
    dict incr input_groups $group [llength $members]
  }
  set kinds [expr { ([llength $scan_ends] > 0) + ([llength $data_ends] > 0) + $sram + $output }]
  if { $kinds > 1 } {
    incr mixed
  }

  # Estimate the hold slack that the chain's worst path would have without its buffers
  set unbuffered [unbuffered_slack $head $members]
  if { $unbuffered eq {} } {
    incr unconstrained($class) [llength $members]
  } elseif { $unbuffered >= 0 } {
    incr margin_only($class) [llength $members]
  }
  if { $unbuffered ne {} && $class eq "input_margin" } {
    lappend input_slacks $unbuffered
    if { $unbuffered >= -$input_margin } {
      incr input_margin_only [llength $members]
    }
  }

  # Keep each buffered scan link with its launching flip-flop
  if { $class eq "scan" && $start_kind eq "flop" } {
    foreach capture $scan_ends {
      lappend links [list $start_object $capture $unbuffered]
    }
  }
}

puts "hold_classes: chains sorted, [expr {[clock seconds] - $started}] s"

# Compare each buffered scan link's clock leaves and hold skew
# The skew is the capturing clock's late arrival less the launching clock's early one and the common path
# credit, as the hold check sees them.
# Both clocks carry the SDC's hold uncertainty of 8 ps.
set hold_uncertainty [sta::time_ui_sta 8]
set same_leaf 0
set skews(same) {}
set skews(different) {}
set unbuffered_slacks(same) {}
set unbuffered_slacks(different) {}
set shared_leaf_slacks {}
foreach state {now shared} {
  foreach band {zero margin clear} {
    set below($state,$band) 0
  }
}
set untimed 0
foreach link $links {
  lassign $link launch capture unbuffered
  set launch_leaf [[$launch findITerm CLK] getNet]
  set capture_leaf [[$capture findITerm CLK] getNet]
  set leaf [expr { $launch_leaf eq $capture_leaf ? "same" : "different" }]
  if { $leaf eq "same" } {
    incr same_leaf
  }
  set launch_pin [get_pins [$launch getName]/CLK]
  set path_ends [sta::find_timing_paths -from $launch_pin -to [get_pins [$capture getName]/SI] \
    -path_delay min -group_path_count 1]
  if { [llength $path_ends] == 0 } {
    incr untimed
    continue
  }
  set path_end [lindex $path_ends 0]
  set launch_arrival [[sta::vertex_worst_arrival_path_rf [lindex [$launch_pin vertices] 0] rise min] arrival]
  set capture_arrival [expr { [$path_end data_required_time] - [$path_end margin] - $hold_uncertainty }]
  lappend skews($leaf) [sta::time_sta_ui [expr { $capture_arrival - $launch_arrival }]]
  if { $unbuffered ne {} } {
    set skew [lindex $skews($leaf) end]
    lappend unbuffered_slacks($leaf) $unbuffered
    lappend shared_leaf_slacks [expr { $unbuffered + $skew }]
    incr below(now,[expr { $unbuffered < 0 ? "zero" : ($unbuffered < $::env(HOLD_SLACK_MARGIN) ? "margin" : "clear") }])
    incr below(shared,[expr { $unbuffered + $skew < 0 ? "zero" : ($unbuffered + $skew < $::env(HOLD_SLACK_MARGIN) ? "margin" : "clear") }])
  }
}

proc spread { values } {
  if { [llength $values] == 0 } {
    return "none"
  }
  set sorted [lsort -real $values]
  set median [lindex $sorted [expr { [llength $sorted] / 2 }]]
  format "min %.1f, median %.1f, max %.1f ps" [lindex $sorted 0] $median [lindex $sorted end]
}

# Print the table
set labels {
  scan "scan shift (flip-flop or scan-in port to SI)"
  crossing "crossings (synchronizer first stages, clk and hclk)"
  input_margin "clocked inputs under the input hold margin"
  input_other "other clocked inputs (AHB, scan enable)"
  function "register to register in function (D, SE, clock-gate enable)"
  sram "SRAM inputs"
  other "other (to an output port)"
  unclassified "unclassified"
}
puts [format "hold_classes: %-62s %7s %7s %7s %7s" class chains buffers unneeded untimed]
set sum 0
set sum_margin 0
set sum_unconstrained 0
foreach class $classes {
  puts [format "hold_classes: %-62s %7d %7d %7d %7d" [dict get $labels $class] $chain_count($class) $count($class) \
    $margin_only($class) $unconstrained($class)]
  incr sum $count($class)
  incr sum_margin $margin_only($class)
  incr sum_unconstrained $unconstrained($class)
}
puts [format "hold_classes: %-62s %7d %7d %7d %7d" total [llength $chains] $sum $sum_margin $sum_unconstrained]
puts "hold_classes: unneeded counts buffers on chains whose worst path keeps 0 ps or more at this corner without them"
puts "hold_classes: clocked-input buffers by port group: $input_groups"
puts "hold_classes: estimated hold slack without the buffers, inputs under the margin: [spread $input_slacks]"
puts "hold_classes: of their $count(input_margin) buffers, $input_margin_only sit on chains that keep 0 ps without the $input_margin ps margin"
puts "hold_classes: chains whose ends mix scan, data, SRAM or output pins: $mixed"
puts "hold_classes: scan links with hold buffers: [llength $links], [expr {[llength $links] - $untimed}] timed"
puts "hold_classes: launching and capturing flip-flops on the same clock leaf net: $same_leaf"
puts "hold_classes: on different leaf nets: [expr {[llength $links] - $same_leaf}]"
puts "hold_classes: capture minus launch clock arrival at the fast corner, same leaf: [spread $skews(same)]"
puts "hold_classes: capture minus launch clock arrival at the fast corner, different leaves: [spread $skews(different)]"
puts "hold_classes: estimated hold slack without the buffers, same leaf: [spread $unbuffered_slacks(same)]"
puts "hold_classes: estimated hold slack without the buffers, different leaves: [spread $unbuffered_slacks(different)]"
puts "hold_classes: the same with the skew taken out, as on one shared leaf: [spread $shared_leaf_slacks]"
foreach state {now shared} {
  puts "hold_classes: links without buffers, [expr {$state eq "now" ? "as placed" : "on a shared leaf"}]:\
    $below($state,zero) below 0 ps, $below($state,margin) from 0 to $::env(HOLD_SLACK_MARGIN) ps,\
    $below($state,clear) at $::env(HOLD_SLACK_MARGIN) ps or more"
}

# Fail on any buffer left out or counted twice
foreach line [lrange $unclassified 0 9] {
  puts "hold_classes: unclassified chain at $line"
}
if { $count(unclassified) > 0 } {
  utl::error FLW 981 "hold_classes: $count(unclassified) hold buffers on [llength $unclassified] chains fit no class"
}
if { $sum != $total } {
  utl::error FLW 982 "hold_classes: classes hold $sum buffers, hold_buffers counts $total"
}
if { $untimed > 0 } {
  utl::error FLW 983 "hold_classes: $untimed buffered scan links have no timed path"
}

# Write the class counts for the release target check
# The file is written only after every check above, so a failed run leaves none behind.
if { [info exists ::env(CHECK_OUT)] } {
  set out [open $::env(CHECK_OUT) w]
  puts $out "class\tchains\tbuffers\tunneeded\tuntimed"
  foreach class $classes {
    puts $out "$class\t$chain_count($class)\t$count($class)\t$margin_only($class)\t$unconstrained($class)"
  }
  puts $out "total\t[llength $chains]\t$sum\t$sum_margin\t$sum_unconstrained"
  close $out
}
puts "hold_classes: PASS, $sum hold buffers classified"
