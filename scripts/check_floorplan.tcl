# Floorplan and scan target check

set root [file normalize [file dirname [info script]]/..]
set ::failures 0

proc verdict { name passed detail {faults {}} } {
  if { [llength $faults] > 0 } {
    append detail ": [join [lrange $faults 0 4] {; }]"
    if { [llength $faults] > 5 } {
      append detail " and [expr { [llength $faults] - 5 }] more"
    }
  }
  if { $passed } {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr ::failures
  }
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc overlaps { a b margin } {
  return [expr { [$a xMin] < [$b xMax] + $margin && [$b xMin] - $margin < [$a xMax] &&
                 [$a yMin] < [$b yMax] + $margin && [$b yMin] - $margin < [$a yMax] }]
}

proc macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

# Utilization over the core at the start of placement
proc check_utilization { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  verdict utilization [expr { abs($utilization - 48.0) <= 2.0 }] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target 48 +- 2" \
      $utilization $core_area $cell_area $macro_area]
}

# Outline twice as tall as wide
proc check_outline { } {
  set die [[ord::get_db_block] getDieArea]
  set ratio [expr { double([$die dy]) / [$die dx] }]
  verdict outline [expr { abs($ratio - 2.0) < 0.01 }] \
    [format "die %.2f x %.2f um, height %.3f times the width" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# Macros: R0 and MY only, halves facing their channel, fixed, inside the core, on grid, apart
proc check_macros { } {
  set core [[ord::get_db_block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set list [macros]
  set faults {}
  foreach inst $list {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if { $orientation ni {R0 MY} } {
      lappend faults "$name is $orientation"
    } elseif { [string match *low $name] && $orientation ne "MY" } {
      lappend faults "$name is a low half but not MY"
    } elseif { [string match *high $name] && $orientation ne "R0" } {
      lappend faults "$name is a high half but not R0"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      lappend faults "$name is off the manufacturing grid at ([microns [$box xMin]], [microns [$box yMin]])"
    }
  }
  for { set i 0 } { $i < [llength $list] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $list] } { incr j } {
      if { [overlaps [[lindex $list $i] getBBox] [[lindex $list $j] getBBox] 0] } {
        lappend faults "[[lindex $list $i] getName] overlaps [[lindex $list $j] getName]"
      }
    }
  }
  verdict macros [expr { [llength $list] == 20 && [llength $faults] == 0 }] \
    "[llength $list] macros, R0 and MY only, fixed, legal" $faults
}

# Keep-outs: no standard cell within a macro's halo
proc check_keep_outs { halo } {
  set margin [ord::microns_to_dbu $halo]
  set blocks [macros]
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $blocks {
      if { [overlaps $box [$macro getBBox] $margin] } {
        lappend faults "[$inst getName] beside [$macro getName]"
      }
    }
  }
  verdict keep_outs [expr { [llength $faults] == 0 }] "[llength $faults] cells within $halo um of a macro" $faults
}

# Pins: rec_ west and dbk_, alf_ east level with their pipe's band, the rest north, none south
proc check_pins { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pipes [geometry::pipe_count]
  set widths [dict create]
  foreach bterm [$block getBTerms] {
    regexp {^([^\[]+)} [$bterm getName] -> port
    dict incr widths $port
  }
  set faults {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> port bit
    set pin [lindex [$bterm getBPins] 0]
    if { $pin eq "" } {
      lappend faults "$name has no pin shape"
      continue
    }
    set box [$pin getBBox]
    if { [$box yMin] == [$die yMin] } {
      set side south
    } elseif { [$box yMax] == [$die yMax] } {
      set side north
    } elseif { [$box xMin] == [$die xMin] } {
      set side west
    } elseif { [$box xMax] == [$die xMax] } {
      set side east
    } else {
      set side inside
    }
    switch -glob $port {
      rec_* { set expected west }
      dbk_* -
      alf_* { set expected east }
      default { set expected north }
    }
    if { $side ne $expected } {
      lappend faults "$name is on the $side side"
      continue
    }
    if { $expected in {west east} } {
      set pipe [expr { ($bit eq "" ? 0 : $bit) / ([dict get $widths $port] / $pipes) }]
      lassign [geometry::band_span [geometry::band_of_pipe $pipe]] low high
      set y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      if { $y < $low || $y > $high } {
        lappend faults "$name at y $y lies outside pipe $pipe's band, $low to $high"
      }
    }
    foreach shape [$pin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > 7 } {
        lappend faults "$name lies above M7"
      }
    }
  }
  verdict pins [expr { [llength $faults] == 0 }] "[llength [$block getBTerms]] pins by interface and band" $faults
}

# Follow a clock net back through buffers and clock gates to its port
# Remember each net's answer, since a clock net serves hundreds of flip-flops
proc clock_port { net } {
  if { $net eq "NULL" } {
    return {}
  }
  set key [$net getName]
  if { [info exists ::clock_ports($key)] } {
    return $::clock_ports($key)
  }
  set port {}
  for { set hops 0 } { $hops < 32 && $net ne "NULL" } { incr hops } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      break
    }
    set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
    set net [[$driver findITerm $input] getNet]
  }
  set ::clock_ports($key) $port
  return $port
}

# The next element of a chain: the one scan input, or the scan output, that a net reaches through buffers
proc chain_step { net chain } {
  set flops {}
  set ended 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && $pin eq "SI" } {
        lappend flops $inst
      } elseif { [regexp {^(BUF|HB|INV)} $master] && $pin eq "A" } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_out\[$chain\]" } {
        set ended 1
      }
    }
  }
  if { [llength $flops] == 1 && !$ended } {
    return [list flop [lindex $flops 0]]
  }
  if { [llength $flops] == 0 && $ended } {
    return [list end {}]
  }
  if { [llength $flops] > 1 } {
    return [list fork {}]
  }
  return [list break {}]
}

# Count the flip-flops whose data input a net reaches through buffers and inverters
proc data_loads { net } {
  set count 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        lappend nets [[$load findITerm Y] getNet]
      } elseif { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" } {
        incr count
      } elseif { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        continue
      } else {
        return -1
      }
    }
  }
  return $count
}

# A synchronizer's first stage takes another clock's data or the reset pin, and feeds one flip-flop alone
proc first_stage { inst } {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set data [[$inst findITerm D] getNet]
  set foreign 0
  foreach bterm [$data getBTerms] {
    if { [$bterm getName] eq "rst_n" } {
      set foreign 1
    }
  }
  foreach iterm [$data getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match SDFH* [[$driver getMaster] getName]] } {
      set foreign [expr { [clock_port [[$driver findITerm CLK] getNet]] ne $clock }]
    }
  }
  return [expr { $foreign && [data_loads [[$inst findITerm QN] getNet]] == 1 }]
}

# Scan chains: 16, each from its scan input through scan inputs to its scan output, one clock each
proc check_chains { } {
  set block [ord::get_db_block]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict set seen [$inst getName] 0
    }
  }
  set faults {}
  set lengths {}
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set expected [expr { $chain < 15 ? "clk" : "hclk" }]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      lappend faults "chain $chain has no scan input"
      continue
    }
    set net [$port getNet]
    set length 0
    set last {}
    while { 1 } {
      lassign [chain_step $net $chain] kind inst
      if { $kind eq "flop" } {
        set name [$inst getName]
        if { [dict get $seen $name] } {
          lappend faults "$name is on two chains"
          break
        }
        dict set seen $name 1
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if { $clock ne $expected } {
          lappend faults "chain $chain holds $name on $clock"
        }
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
      } else {
        break
      }
    }
    if { $kind ne "end" } {
      lappend faults "chain $chain meets a $kind after [expr { $last eq {} ? "its input" : [$last getName] }]"
      continue
    }
    if { $last ne {} && [first_stage $last] } {
      lappend faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  set loose [llength [lsearch -all [dict values $seen] 0]]
  if { $loose > 0 } {
    lappend faults "$loose flip-flops on no chain"
  }
  verdict chains [expr { [llength $faults] == 0 && [llength $lengths] == 16 }] \
    "[llength $lengths] chains of [join $lengths { }] flip-flops" $faults
}

# Routing layers: settings, technology, pins and straps end at M7
proc check_layers { settings } {
  set faults {}
  if { [dict get $settings MAX_ROUTING_LAYER] ne "M7" } {
    lappend faults "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
  }
  foreach name {M8 M9 V7 V8} {
    if { [[ord::get_db_tech] findLayer $name] ne "NULL" } {
      lappend faults "the technology still has $name"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7 } {
          lappend faults "[$net getName] has a strap on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict routing_layers [expr { [llength $faults] == 0 }] "signals and grid end at M7" $faults
}

# Strap track use: a track counts as used within a strap or its spacing
# The spacing is the layer's spacing table at the strap's width and run length. On M6 and M7 a wire beside a strap
# wider than 33 nm keeps 72 nm, not the plain 32, so a minimum wire's track is used within 88 nm of the strap's edge.
proc check_tracks { layer_name limit } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  set spans {}
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer } {
          continue
        }
        set width [expr { min([$box getDX], [$box getDY]) }]
        set length [expr { max([$box getDX], [$box getDY]) }]
        set spacing [expr { [$layer hasV55SpacingRules] ? [$layer findV55Spacing $width $length] : [$layer getSpacing] }]
        set reach [expr { $spacing + [$layer getWidth] / 2 }]
        if { $horizontal } {
          lappend spans [list [expr { [$box yMin] - $reach }] [expr { [$box yMax] + $reach }]]
        } else {
          lappend spans [list [expr { [$box xMin] - $reach }] [expr { [$box xMax] + $reach }]]
        }
      }
    }
  }
  set spans [lsort -unique $spans]
  set used 0
  foreach track $tracks {
    foreach span $spans {
      if { $track > [lindex $span 0] && $track < [lindex $span 1] } {
        incr used
        break
      }
    }
  }
  set share [expr { 100.0 * $used / [llength $tracks] }]
  verdict "straps_$layer_name" [expr { $share <= $limit }] \
    [format "%d of %d tracks (%.1f%%), limit %d%%" $used [llength $tracks] $share $limit]
}

# Threshold voltage mix
proc check_flavours { } {
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] } {
      dict incr counts $flavour
      incr cells
    }
  }
  set share [expr { 100.0 * [dict get $counts SL] / $cells }]
  verdict slvt [expr { $share <= 32.0 }] [format "%.1f%% of %d cells are SLVT (RVT %d, LVT %d), limit 32%%" \
    $share $cells [dict get $counts R] [dict get $counts L]]
}

# Placed cells against the configuration's plan, beside the requirements' estimate, and the pipe count
# Taps, fill, decaps and macros are not counted.
proc check_size { root } {
  if { ![info exists ::env(CHECK_PIPES)] } {
    utl::error FLW 987 "check_size: CHECK_PIPES does not give the configuration's pipe count"
  }
  set configured $::env(CHECK_PIPES)

  # Read the configuration's plan
  set row {}
  set file [open $root/scripts/size_plan.txt]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^\s*(\d+)\s+\d+\s+\d+\s+(?:nearest|planned)\s*$} $line -> count] } {
      utl::error FLW 985 "check_size: cannot read '$line' in scripts/size_plan.txt"
    }
    if { $count == $configured } {
      set row $line
    }
  }
  close $file
  if { $row eq {} } {
    utl::error FLW 986 "check_size: scripts/size_plan.txt has no plan for $configured pipes"
  }
  lassign $row count plan tolerance rule

  # Count the placed cells
  set estimate 50000
  set cells 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] } {
      continue
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      incr physical
      continue
    }
    incr cells
  }
  set pipes [geometry::pipe_count]
  verdict placed_cells [expr { abs($cells - $plan) <= $tolerance }] \
    [format "%d placed cells (%d taps and fill not counted), plan %d +- %d at %d pipes, %+.1f%% from the plan;\
      requirements' estimate about %d, %+.0f%% from it" \
      $cells $physical $plan $tolerance $configured [expr { 100.0 * ($cells - $plan) / $plan }] \
      $estimate [expr { 100.0 * ($cells - $estimate) / $estimate }]]

  # Find the accepted count nearest the estimate
  # Each pipe adds about 17,000 placed cells, so every accepted count lies above the estimate.
  set nearest 3
  foreach count {3 4 5} {
    set at_count [expr { $cells + ($count - $pipes) * 17000 }]
    set at_nearest [expr { $cells + ($nearest - $pipes) * 17000 }]
    if { abs($at_count - $estimate) < abs($at_nearest - $estimate) } {
      set nearest $count
    }
  }

  # Judge the count by the plan's rule
  if { $rule eq "nearest" } {
    verdict pipes [expr { $pipes == $configured && $nearest == $configured }] \
      "NUM_PIPES is $pipes, the plan is for $configured, and $nearest of the accepted 3 to 5 comes nearest about $estimate"
  } else {
    verdict pipes [expr { $pipes == $configured }] \
      "NUM_PIPES is $pipes, the plan is for $configured, the requirements' planned count of one pipe for each\
        picture in flight ($nearest of the accepted 3 to 5 would come nearest about $estimate)"
  }
}

# Read the flow's settings
set settings [dict create]
set config [open $root/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value] } {
    dict set settings $key [string trim $value]
  }
}
close $config

# Run the stage's checks
set stage $::env(CHECK_STAGE)
puts "check_floorplan: $stage checks on $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
source $root/flow/geometry.tcl
if { $stage eq "floorplan" } {
  check_utilization
  check_outline
} elseif { $stage eq "size" } {
  check_size $root
} else {
  check_macros
  check_keep_outs [dict get $settings MACRO_ROWS_HALO_X]
  check_pins
  check_chains
  check_layers $settings
  check_tracks M6 15
  check_tracks M7 20
  check_flavours
}

if { $::failures > 0 } {
  puts "check_floorplan: $::failures checks failed"
  exit 1
}
puts "check_floorplan: all $stage checks passed"
