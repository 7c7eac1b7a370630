# Floorplan geometry

# The core holds, from north to south, a pipe band and a macro row three times, and a fourth band under them when
# there are four pipes or more. Band 0 holds pipe 0 and the shared units, every other band one pipe, and a fifth pipe
# shares the southern band.
# The stacked LMCS pairs keep 0.96 um apart: abutted, the upper macro's lowest M4 pin sat too close to the lower
# macro's top edge for the router to reach it cleanly.
namespace eval ::geometry {
  variable channel_width 8.0
  variable row_halo 1.08
  variable stack_gap 0.96
  variable shared_band_weight 1.7
  variable bump_pitch 40.0
  variable bump_start 20.0
  variable bump_reach 34.0
}

proc ::geometry::um { value } {
  return [ord::microns_to_dbu $value]
}

proc ::geometry::core { } {
  set box [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc ::geometry::pipe_count { } {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match {rec_pic_ready*} [$bterm getName]] } {
      incr count
    }
  }
  if { $count < 3 || $count > 5 } {
    utl::error FLW 901 "geometry: found $count pipes from rec_pic_ready, expected 3 to 5"
  }
  return $count
}

proc ::geometry::master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 902 "geometry: no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Tile sizes: two macros facing an 8 um channel; the LMCS slot stacks two such tiles
proc ::geometry::alf_tile { } {
  variable channel_width
  lassign [master_size fakeram_256x64] width height
  return [list [expr { 2 * $width + $channel_width }] $height]
}

proc ::geometry::lmcs_tile { } {
  variable channel_width
  lassign [master_size fakeram7_128x64] width height
  return [list [expr { 2 * $width + $channel_width }] $height]
}

proc ::geometry::row_height { } {
  variable row_halo
  variable stack_gap
  set alf_height [lindex [alf_tile] 1]
  set lmcs_height [expr { 2 * [lindex [lmcs_tile] 1] + $stack_gap }]
  return [expr { max($alf_height, $lmcs_height) + 2 * $row_halo }]
}

proc ::geometry::snap_row { y } {
  lassign [core] x0 y0
  return [expr { $y0 + round(($y - $y0) / 0.27) * 0.27 }]
}

# Slot corners: west flush with the core, centre, east flush with the core
proc ::geometry::slot_x { } {
  lassign [core] x0 y0 x1 y1
  set tile_width [lindex [alf_tile] 0]
  return [list $x0 [expr { $x0 + round(($x1 - $x0 - $tile_width) / 2 / 0.054) * 0.054 }] [expr { $x1 - $tile_width }]]
}

# Macro centres of one row whose span starts at y0, the LMCS stack in the west slot of row 1
proc ::geometry::row_macro_centres { row y0 } {
  variable channel_width
  variable row_halo
  variable stack_gap
  lassign [master_size fakeram_256x64] alf_width alf_height
  lassign [master_size fakeram7_128x64] lmcs_width lmcs_height
  set y [snap_row [expr { $y0 + $row_halo }]]
  set centres {}
  set column 0
  foreach x [slot_x] {
    if { $row == 1 && $column == 0 } {
      foreach level {0 1} {
        set centre_y [expr { $y + $level * ($lmcs_height + $stack_gap) + $lmcs_height / 2 }]
        lappend centres [list [expr { $x + $lmcs_width / 2 }] $centre_y]
        lappend centres [list [expr { $x + 1.5 * $lmcs_width + $channel_width }] $centre_y]
      }
    } else {
      lappend centres [list [expr { $x + $alf_width / 2 }] [expr { $y + $alf_height / 2 }]]
      lappend centres [list [expr { $x + 1.5 * $alf_width + $channel_width }] [expr { $y + $alf_height / 2 }]]
    }
    incr column
  }
  return $centres
}

# Distance from a point to the nearest bump of each rail, the larger of the two
# The bumps sit on a 40 um checkerboard from 20 um off the die's lower-left corner, VDD where the row and column
# numbers add up to an even number, as scripts/power_sources.tcl places them.
proc ::geometry::bump_distance { x y } {
  variable bump_pitch
  variable bump_start
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set nearest [dict create VDD 1e9 VSS 1e9]
  for { set column 0 } { $bump_start + $column * $bump_pitch < $width } { incr column } {
    for { set row 0 } { $bump_start + $row * $bump_pitch < $height } { incr row } {
      set rail [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
      set distance [expr { hypot($bump_start + $column * $bump_pitch - $x, $bump_start + $row * $bump_pitch - $y) }]
      if { $distance < [dict get $nearest $rail] } {
        dict set nearest $rail $distance
      }
    }
  }
  return [expr { max([dict get $nearest VDD], [dict get $nearest VSS]) }]
}

proc ::geometry::row_bump_distance { row y0 } {
  set worst 0.0
  foreach centre [row_macro_centres $row $y0] {
    set worst [expr { max($worst, [bump_distance {*}$centre]) }]
  }
  return $worst
}

# Move a row by the smallest step that brings every macro within reach of a bump of each rail
# Without a step that does, the row takes the one with the nearest worst macro. The search stays within 10 um,
# so that no band loses more than a quarter of its height.
proc ::geometry::row_shift { row y0 } {
  variable bump_reach
  set best_shift 0.0
  set best_distance [row_bump_distance $row $y0]
  for { set step 0 } { $step <= 37 && $best_distance > $bump_reach } { incr step } {
    foreach shift [list [expr { $step * 0.27 }] [expr { -$step * 0.27 }]] {
      set distance [row_bump_distance $row [expr { $y0 + $shift }]]
      if { $distance < $best_distance - 1e-6 } {
        set best_distance $distance
        set best_shift $shift
      }
      if { $distance <= $bump_reach } {
        set best_shift $shift
        set best_distance $distance
        break
      }
    }
  }
  return $best_shift
}

# Band and row spans, north first: {band y0 y1} and {row y0 y1}
# From 4 pipes on, each macro row then moves against the fixed bump grid, and the bands beside it follow. Release
# 1.1's rows stay where the band heights put them.
proc ::geometry::spans { } {
  variable shared_band_weight
  lassign [core] x0 y0 x1 y1
  set pipes [pipe_count]
  set bands [expr { min($pipes, 4) }]
  set row_height [row_height]
  set band_height [expr { $y1 - $y0 - 3 * $row_height }]
  set unit [expr { $band_height / ($shared_band_weight + $bands - 1) }]
  set spans {}
  set top $y1
  for { set band 0 } { $band < $bands } { incr band } {
    set height [expr { $band == 0 ? $shared_band_weight * $unit : $unit }]
    set bottom [snap_row [expr { $top - $height }]]
    if { $band == $bands - 1 && $bands > 3 } {
      set bottom $y0
    }
    lappend spans [list band $bottom $top]
    set top $bottom
    if { $band < 3 } {
      set bottom [expr { $band == 2 && $bands == 3 ? $y0 : $top - $row_height }]
      lappend spans [list row $bottom $top]
      set top $bottom
    }
  }
  if { $bands < 4 } {
    return $spans
  }

  # Shift each row, and the bands above and below it, by the row's bump step
  set shifted {}
  set row 0
  foreach span $spans {
    lassign $span kind bottom top
    if { $kind eq "row" } {
      set shift [row_shift $row $bottom]
      lset shifted end 1 [expr { $bottom + $shift + $row_height }]
      lappend shifted [list row [expr { $bottom + $shift }] [expr { $top + $shift }]]
      set pending_top [expr { $bottom + $shift }]
      incr row
    } elseif { [info exists pending_top] } {
      lappend shifted [list band $bottom $pending_top]
    } else {
      lappend shifted $span
    }
  }
  return $shifted
}

proc ::geometry::band_of_pipe { pipe } {
  return [expr { min($pipe, 3) }]
}

proc ::geometry::band_span { band } {
  set found {}
  foreach span [spans] {
    if { [lindex $span 0] eq "band" } {
      lappend found [lrange $span 1 2]
    }
  }
  return [lindex $found $band]
}

proc ::geometry::row_span { row } {
  set found {}
  foreach span [spans] {
    if { [lindex $span 0] eq "row" } {
      lappend found [lrange $span 1 2]
    }
  }
  return [lindex $found $row]
}
