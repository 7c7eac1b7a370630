# Timing models at one corner

source $::env(GAVLE_ROOT)/scripts/views_load.tcl

# Read the functional constraints without the input drivers
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the latest model
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name gavle_lmcs_$corner -cell_name gavle_lmcs $::env(VIEWS_LIBERTY)
puts "views: wrote the $corner timing model to $::env(VIEWS_LIBERTY)"

# Time every clocked output at its latest and earliest, rise and fall
# write_timing_model holds only the latest arrival of each output and times the block without derates, so the
# derates are removed here to time both arrivals as it does.
unset_timing_derate
set arrival_file [open $::env(VIEWS_ARRIVALS) w]
set shift [dict create]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      set latest_ends [find_timing_paths -from $clock -${edge}_to $port -path_delay max]
      if { [llength $latest_ends] == 0 } {
        continue
      }
      set latest [sta::time_sta_ui [[lindex $latest_ends 0] data_arrival_time]]
      set earliest_ends [find_timing_paths -from $clock -${edge}_to $port -path_delay min]
      if { [llength $earliest_ends] == 0 } {
        utl::error FLW 964 "views: $port_name has a latest $edge arrival on $clock_name but no earliest"
      }
      set earliest [sta::time_sta_ui [[lindex $earliest_ends 0] data_arrival_time]]
      puts $arrival_file [format "%s\t%s\t%s\t%.3f\t%.3f" $port_name $clock_name $edge $latest $earliest]
      dict set shift $port_name $clock_name $edge [expr { $earliest - $latest }]
    }
  }
}
close $arrival_file
puts "views: timed the latest and earliest arrival of [dict size $shift] outputs into $::env(VIEWS_ARRIVALS)"

# Write the earliest model from the latest one
# It is the same cell with each clock-to-output delay table moved by the difference between the two arrivals, so
# OpenSTA pairs its arcs with the latest model's when the two are read with read_liberty -min and -max.
set source [open $::env(VIEWS_LIBERTY)]
set lines [split [read $source] "\n"]
close $source
set target [open $::env(VIEWS_MIN_LIBERTY) w]
set pin ""
set related ""
set clocked 0
set table ""
set moved 0
set number 0
foreach line $lines {
  incr number
  if { [regexp {^library \((\S+)\) \{$} $line -> name] } {
    set line "library (${name}_min) \{"
  } elseif { [regexp {^\s*pin\("?([^")]+)"?\) \{$} $line -> pin] } {
    set related ""
    set clocked 0
  } elseif { [regexp {^\s*timing\(\) \{$} $line] } {
    set related ""
    set clocked 0
  } elseif { [regexp {^\s*related_pin : "([^"]+)";$} $line -> related] } {
  } elseif { [regexp {^\s*timing_type : (\S+);$} $line -> type] } {
    if { $type eq "falling_edge" } {
      utl::error FLW 965 "views: line $number: $pin has a falling-edge arc, which the earliest model does not handle"
    }
    set clocked [expr { $type eq "rising_edge" }]
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table] } {
  } elseif { $clocked && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] } {
    # Move the table by the difference
    set edge [expr { $table eq "cell_rise" ? "rise" : "fall" }]
    if { ![dict exists $shift $pin $related $edge] } {
      utl::error FLW 966 "views: line $number: $pin has a $edge arc from $related without a timed arrival"
    }
    set difference [dict get $shift $pin $related $edge]
    set values [lmap value [split $values ","] { format %.5f [expr { [string trim $value] + $difference }] }]
    set line "$head[join $values ,]$tail"
    dict unset shift $pin $related $edge
    incr moved
  } elseif { $clocked && $table in {cell_rise cell_fall} && [string match {*values(*} $line] } {
    utl::error FLW 967 "views: line $number: unparsed delay table of $pin: $line"
  } elseif { [regexp {^\s*\}$} $line] } {
    set table ""
  }
  puts $target $line
}
close $target

# Fail on an arrival that found no arc
set left 0
dict for {pin clocks} $shift {
  dict for {clock edges} $clocks {
    dict for {edge difference} $edges {
      puts "views: $pin $edge from $clock has no arc in the latest model"
      incr left
    }
  }
}
if { $left > 0 } {
  utl::error FLW 968 "views: $left timed arrivals found no arc in $::env(VIEWS_LIBERTY)"
}
puts "views: wrote the $corner earliest model to $::env(VIEWS_MIN_LIBERTY), $moved delay tables moved"
