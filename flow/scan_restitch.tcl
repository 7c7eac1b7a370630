# Scan chain order by clock leaf

# Each chain keeps its flip-flops and its ends, and only their order changes: the flip-flops that hang on one leaf
# of the built tree follow each other, leaves in the order of their first flip-flop on the chain. A link between
# leaves can see 50 ps of skew at the fast corner, while one within a leaf sees under 2 ps, so such links need no
# hold buffer.
set block [ord::get_db_block]
set ::flop_master SDFHx1_ASAP7_75t_R

# Follow a scan input back through buffers to the flip-flop or port that drives it
proc scan_source { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst]
  }
  return {}
}

# Read a chain back from its scan output to its scan input
# The result is the input net after the port's buffer, the flip-flops in order, and the buffer pin that the last
# flip-flop drives on the way to the scan output.
proc chain_order { block chain } {
  set end_pin {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 970 "scan_restitch: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]

    # Stop at a buffer that also drives other logic, so that moving the chain's end leaves that logic alone
    set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    if { ![string match BUF* [[$inst getMaster] getName]] || ($end_pin ne {} && $loads != 1) } {
      break
    }
    set end_pin [$inst findITerm A]
    set net [$end_pin getNet]
  }
  if { $end_pin eq {} } {
    utl::error FLW 971 "scan_restitch: scan_out\[$chain\] has no buffer"
  }
  lassign [scan_source [$end_pin getNet]] kind inst
  if { $kind ne "inst" } {
    utl::error FLW 974 "scan_restitch: chain $chain has no flip-flop before its scan output"
  }
  set order {}
  lassign [list inst $inst] kind object
  while { $kind eq "inst" } {
    if { [[$object getMaster] getName] ne $::flop_master || [llength $order] > 20000 } {
      utl::error FLW 972 "scan_restitch: chain $chain meets [$object getName] on its way back"
    }
    set order [linsert $order 0 $object]
    lassign [scan_source [[$object findITerm SI] getNet]] kind object
  }
  if { $kind ne "port" || [$object getName] ne "scan_in\[$chain\]" } {
    utl::error FLW 973 "scan_restitch: chain $chain does not start at its scan input"
  }
  set start [$object getNet]
  set loads [lmap iterm [$start getITerms] { $iterm getInst }]
  if { [llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]] } {
    set start [[[lindex $loads 0] findITerm Y] getNet]
  }
  return [list $start $order $end_pin]
}

# Take a pin off its net, and remove the buffers that are left with no load, up to the net that it moves to
proc detach { iterm keep } {
  set net [$iterm getNet]
  $iterm disconnect
  while { $net ne "NULL" && $net ne $keep && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if { ![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed_buffers
    set net $input
  }
}

# Follow a net back through buffers, inverters and clock gates to its driving pin or port
proc driver_of { net } {
  for { set hops 0 } { $hops < 64 && $net ne "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set source [$net getFirstOutput]
    if { $source eq "NULL" } {
      return {}
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $source]
    }
  }
  return {}
}

# Find a synchronizer's first stage: its data comes from the reset pin or from a flip-flop of the other clock
proc first_stage { inst } {
  lassign [driver_of [[$inst findITerm D] getNet]] kind source
  if { $kind eq "port" } {
    return [expr { $source eq "rst_n" }]
  }
  if { $kind ne "pin" || [[[$source getInst] getMaster] getName] ne $::flop_master } {
    return 0
  }
  set launch [driver_of [[[$source getInst] findITerm CLK] getNet]]
  set capture [driver_of [[$inst findITerm CLK] getNet]]
  return [expr { $launch ne $capture }]
}

# List the flip-flops whose data pins a flip-flop's output reaches through buffers and inverters only
proc data_loads { inst } {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { $master eq $::flop_master && [[$iterm getMTerm] getName] eq "D" } {
        lappend loads $load
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# Keep a synchronizer's stages together: the second stage takes the first one's output as data
# That data can pass an inverter, as in the register file's synchronizer, which run 12 split and reversed so that
# its chain ended on the first stage and the crossing check failed.
proc feeds_data { first second } {
  set nets [list [[$first findITerm QN] getNet]]
  set through_cells 0
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { $load eq $second && [[$iterm getMTerm] getName] eq "D" } {
        return [expr { !$through_cells || [first_stage $first] }]
      }
      if { [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
    set through_cells 1
  }
  return 0
}

# Name the logical source of every input pin other than a scan input, through buffers
# The chain order must leave every one of them as it was.
proc logic_source { net } {
  for { set hops 0 } { $hops < 64 && $net ne "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return none
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return "[$inst getName] [[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return unresolved
}

proc logic_sources { block } {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if { [string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "SI" } {
        continue
      }
      dict set sources "[$inst getName] [[$iterm getMTerm] getName]" [logic_source [$iterm getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]] } {
      dict set sources "port [$bterm getName]" [logic_source [$bterm getNet]]
    }
  }
  return $sources
}

# Manhattan distance between two locations
proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Locate the driver of a chain's first net, the scan input port or its buffer
proc net_source_point { net } {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  utl::error FLW 977 "scan_restitch: [$net getName] has neither a driver nor a port"
}

# Shorten a path through points by reversing sections while that helps, with both ends held
proc two_opt { sequence points first last } {
  set path [concat [list $first] [lmap index $sequence { lindex $points $index }] [list $last]]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i 1 } { $i < [llength $path] - 2 } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < [llength $path] - 1 } { incr j } {
        set before [expr { [distance [lindex $path $i-1] [lindex $path $i]] + [distance [lindex $path $j] [lindex $path $j+1]] }]
        set after [expr { [distance [lindex $path $i-1] [lindex $path $j]] + [distance [lindex $path $i] [lindex $path $j+1]] }]
        if { $after < $before } {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set sequence [lreplace $sequence $i-1 $j-1 {*}[lreverse [lrange $sequence $i-1 $j-1]]]
          set improved 1
        }
      }
    }
  }
  return $sequence
}

set ::removed_buffers 0
set sources_before [logic_sources $block]
set leaf_links_before 0
set leaf_links_after 0
set length_before 0
set length_after 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < 16 } { incr chain } {
  lassign [chain_order $block $chain] start order end_pin

  # Group the units by the clock net at their first flip-flop
  set units {}
  foreach inst $order {
    if { [llength $units] > 0 && [feeds_data [lindex $units end end] $inst] } {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
  }

  # Order the leaves by distance
  # Leaves taken in the order of their first flip-flop left links of up to 287 um between them in run 11, and
  # the tree step's slew repair put 206 buffers on such wires. A nearest-leaf walk, improved by 2-opt on the
  # leaves' centres, shortens those links and keeps the number that stay on one leaf.
  set start_point [net_source_point $start]
  set end_point [[$end_pin getInst] getLocation]
  set centres {}
  set names [dict keys $leaves]
  foreach leaf $names {
    set xs 0
    set ys 0
    set count 0
    foreach unit [dict get $leaves $leaf] {
      foreach inst $unit {
        lassign [$inst getLocation] x y
        set xs [expr { $xs + $x }]
        set ys [expr { $ys + $y }]
        incr count
      }
    }
    lappend centres [list [expr { $xs / $count }] [expr { $ys / $count }]]
  }
  set remaining [lsearch -all $names *]
  set sequence {}
  set point $start_point
  while { [llength $remaining] > 0 } {
    set best [lindex $remaining 0]
    foreach index $remaining {
      if { [distance [lindex $centres $index] $point] < [distance [lindex $centres $best] $point] } {
        set best $index
      }
    }
    lappend sequence $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set point [lindex $centres $best]
  }
  set sequence [two_opt $sequence $centres $start_point $end_point]

  # Take each leaf in chain order, or reversed where that shortens the links into and out of it
  # The links inside a leaf stay as they were, since shorter ones there needed more hold buffers on scan inputs.
  set new_order {}
  set point $start_point
  for { set position 0 } { $position < [llength $sequence] } { incr position } {
    set members [dict get $leaves [lindex $names [lindex $sequence $position]]]
    if { $position + 1 < [llength $sequence] } {
      set next [lindex $centres [lindex $sequence $position+1]]
    } else {
      set next $end_point
    }
    set head [[lindex $members 0 0] getLocation]
    set tail [[lindex $members end end] getLocation]
    set forward [expr { [distance $point $head] + [distance $tail $next] }]
    set reverse [expr { [distance $point $tail] + [distance $head $next] }]
    if { $reverse < $forward } {
      set members [lreverse $members]
    }
    foreach unit $members {
      lappend new_order {*}$unit
    }
    set point [[lindex $new_order end] getLocation]
  }
  if { [llength $new_order] != [llength $order] } {
    utl::error FLW 976 "scan_restitch: chain $chain has [llength $new_order] flip-flops after ordering, [llength $order] before"
  }

  # Fail on a chain that ends on a synchronizer's first stage
  # Its output would reach the scan output port in functional mode, beside its second stage.
  set last [lindex $new_order end]
  if { [first_stage $last] && [llength [data_loads $last]] == 1 } {
    utl::error FLW 978 "scan_restitch: chain $chain ends on [$last getName], the first stage of a synchronizer"
  }

  # Sum the link lengths
  foreach list [list $order $new_order] counter {length_before length_after} {
    set point $start_point
    foreach inst $list {
      set location [$inst getLocation]
      set $counter [expr { [set $counter] + [distance $location $point] }]
      set point $location
    }
    set $counter [expr { [set $counter] + [distance $end_point $point] }]
  }

  # Count the links that stay on one leaf
  foreach list [list $order $new_order] counter {leaf_links_before leaf_links_after} {
    for { set i 1 } { $i < [llength $list] } { incr i } {
      if { [[[lindex $list $i-1] findITerm CLK] getNet] eq [[[lindex $list $i] findITerm CLK] getNet] } {
        incr $counter
      }
    }
  }

  # Connect the scan inputs in the new order
  set previous $start
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne $previous } {
      detach $scan_input $previous
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if { [$end_pin getNet] ne $previous } {
    detach $end_pin $previous
    $end_pin connect $previous
  }
  puts $report "chain $chain [llength $new_order] [lmap inst $new_order {$inst getName}]"
}
close $report

# Check that no functional pin changed its source
set changed 0
set sources_after [logic_sources $block]
dict for {pin source} $sources_before {
  if { ![dict exists $sources_after $pin] || [dict get $sources_after $pin] ne $source } {
    incr changed
    puts "scan_restitch: $pin moved from $source"
  }
}
if { $changed > 0 } {
  utl::error FLW 975 "scan_restitch: $changed functional pins changed their source"
}
puts "scan_restitch: [dict size $sources_before] functional pins keep their sources"
puts "scan_restitch: links within one clock leaf $leaf_links_before before, $leaf_links_after after,\
  $::removed_buffers buffers left without load removed"
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
puts [format "scan_restitch: scan links %.0f um before, %.0f um after" [expr { $length_before / $dbu }] [expr { $length_after / $dbu }]]
