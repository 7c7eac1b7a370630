# Endpoint slack against sign-off

# Read the corners that this session loads
set corners $::env(COMPARE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CHECK_DB)
puts "timing_compare: corners $corners, constraints $::env(COMPARE_SDC)"

# Annotate each corner with a SPEF, or estimate from placement or global routing
proc annotate {} {
  foreach corner $::corners {
    set parasitics $::env(COMPARE_PARASITICS_[string toupper $corner])
    if { $parasitics eq "placement" } {
      # Estimate the clock wires on M5, as the flow's repair after the tree does
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      return
    }
    # Estimate from the global routing that the database holds, as the flow's repair after it does
    if { $parasitics eq "global_route" } {
      set_wire_rc -clock -layer M5
      estimate_parasitics -global_routing
      return
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    read_spef -corner $corner $parasitics
    sta::set_path_divider /
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
annotate

# Constrain, then read the parasitics again, since the SDC's arrival queries keep reduced nets
set ::clock_tree_built 1
source $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
annotate
foreach key [array names ::clock_arrival::chosen] {
  puts "timing_compare: port budget reference $key"
}

# Write the worst slack of every endpoint: setup at the slow corner, hold at the fast one
set out [open $::env(COMPARE_OUT) w]
foreach {side corner} {max slow min fast} {
  if { $corner ni $corners } {
    continue
  }
  set worst [dict create]
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -corner $corner] {
    set pin [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if { ![dict exists $worst $pin] || $slack < [dict get $worst $pin] } {
      dict set worst $pin $slack
    }
  }
  dict for {pin slack} $worst {
    puts $out "$side\t$pin\t$slack"
  }
  puts "timing_compare: $side at $corner, [dict size $worst] endpoints, worst [tcl::mathfunc::min {*}[dict values $worst]] ps"
}
close $out

# Compare the worst endpoints of a sign-off run
if { [info exists ::env(COMPARE_REFERENCE)] } {
  set session [dict create]
  set in [open $::env(COMPARE_OUT)]
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line \t] side pin slack
    dict set session $side $pin $slack
  }
  close $in
  foreach {side corner} {max SS min FF} {
    if { ![dict exists $session $side] } {
      continue
    }
    set reference [dict create]
    set in [open $::env(COMPARE_REFERENCE)/$corner/sta.tsv]
    foreach line [split [read $in] \n] {
      lassign [split $line \t] kind check_side role is_port slack pin
      if { $kind ne "slack" || $check_side ne $side } {
        continue
      }
      set slack [expr { $slack * 1000 }]
      if { ![dict exists $reference $pin] || $slack < [dict get $reference $pin] } {
        dict set reference $pin $slack
      }
    }
    close $in
    set ranked [lsort -real -stride 2 -index 1 $reference]
    foreach {pin reference_slack} [lrange $ranked 0 39] {
      set slack [expr { [dict exists $session $side $pin] ? [dict get $session $side $pin] : "none" }]
      set gap [expr { $slack eq "none" ? "none" : [format %.1f [expr { $slack - $reference_slack }]] }]
      puts [format "timing_compare: %s %-70s %8s %8.1f %6s" $side $pin \
        [expr { $slack eq "none" ? "none" : [format %.1f $slack] }] $reference_slack $gap]
    }
  }
}
