# Placement with M6 straps off the track grid

# Replace the M6 straps by straps whose lower edge lies 60 nm above a track. The layer's plain spacing (32 nm plus
# half a wire) leaves that track free, while the spacing beside a wide strap (72 nm plus half a wire) uses it, so the
# grid passes the 15% limit by the first count and fails it by the second.
read_db build/flow/results/asap7/gavle_lmcs/base/3_place.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]

# Remove the grid's M6 straps
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Add straps 288 nm wide, 60 nm above every stride-th track
set tracks [[$block findTrackGrid $layer] getGridY]
set count [expr { int(0.15 * [llength $tracks] / 6.5) }]
set stride [expr { [llength $tracks] / $count }]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set plain 0
set wide 0
for { set index 0 } { $index < $count } { incr index } {
  set track [lindex $tracks [expr { $index * $stride }]]
  set low [expr { $track + 60 }]
  set high [expr { $low + 288 }]
  odb::dbSBox_create $swire $layer [$core xMin] $low [$core xMax] $high STRIPE
  foreach other [lrange $tracks [expr { max(0, $index * $stride - 4) }] [expr { $index * $stride + 10 }]] {
    if { $other > $low - 48 && $other < $high + 48 } {
      incr plain
    }
    if { $other > $low - 88 && $other < $high + 88 } {
      incr wide
    }
  }
}
puts [format "damage: %d M6 straps, %d of %d tracks within the plain spacing (%.1f%%), %d within the wide-strap spacing (%.1f%%)" \
  $count $plain [llength $tracks] [expr { 100.0 * $plain / [llength $tracks] }] \
  $wide [expr { 100.0 * $wide / [llength $tracks] }]]
file mkdir build/ci
write_db build/ci/strap_spacing.odb
