# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the core outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the bump columns and rows
# The bumps sit on a 40 um checkerboard from 20 um off the die's lower-left corner, as scripts/power_sources.tcl
# assumes, and each lands on a 10 um pad that feeds only the M7 straps under it.
set bump_pitch 40.0
set bump_columns {}
for { set x 20.0 } { $x < $core_x1 } { set x [expr { $x + $bump_pitch }] } {
  lappend bump_columns $x
}
set bump_rows {}
for { set y 20.0 } { $y < $core_y1 } { set y [expr { $y + $bump_pitch }] } {
  lappend bump_rows $y
}

# Find the macro rows, halos included
set macro_halo $::env(MACRO_ROWS_HALO_Y)
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spans [list [expr { [ord::dbu_to_microns [$box yMin]] - $macro_halo }] \
      [expr { [ord::dbu_to_microns [$box yMax]] + $macro_halo }]]
  }
}
set macro_rows {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if { [llength $macro_rows] > 0 && $low <= [lindex $macro_rows end 1] } {
    lset macro_rows end 1 [expr { max($high, [lindex $macro_rows end 1]) }]
  } else {
    lappend macro_rows [list $low $high]
  }
}

# Place M6 pairs out from the middle of a span, half a pitch either side of it, to keep them off the gap between
# the stacked LMCS macros.
proc fill_span { low high pitch margin } {
  set middle [expr { ($low + $high) / 2 }]
  set centers {}
  for { set step [expr { $pitch / 2 }] } { $middle - $step >= $low + $margin } { set step [expr { $step + $pitch }] } {
    lappend centers [expr { $middle - $step }] [expr { $middle + $step }]
  }
  return $centers
}

# Choose the M7 pair centers
# Three pairs 3.6 um apart under each bump column land every pad on three straps of its rail. At a plain pitch most
# pads fed one strap, and spreading out of that strap took about half of the drop. The other pairs stand on a 10 um
# grid, which holds the bump columns, and one more runs over the LMCS stack at the west edge, the densest load.
set m7_centers [list [expr { $core_x0 + 2.34 }]]
for { set x 10.0 } { $x < $core_x1 - 2.0 } { set x [expr { $x + 10.0 }] } {
  lappend m7_centers $x
}
foreach x $bump_columns {
  lappend m7_centers [expr { $x - 3.6 }] [expr { $x + 3.6 }]
}

# Choose the M6 pair centers
# Three pairs sit at each bump row too. Over the macro rows, which draw three quarters of the current, the other
# pairs stand 3.6 um apart, and 10 um apart over the pipe bands, which keeps the count within 15% of the tracks.
set m6_centers {}
foreach y $bump_rows {
  lappend m6_centers [expr { $y - 3.6 }] $y [expr { $y + 3.6 }]
}
set fill {}
set band_low $core_y0
foreach row $macro_rows {
  lassign $row low high
  lappend fill {*}[fill_span $band_low $low 10.0 2.0]
  lappend fill {*}[fill_span $low $high 3.6 0.5]
  set band_low $high
}
lappend fill {*}[fill_span $band_low $core_y1 10.0 2.0]
set fill_centers {}
foreach y $fill {
  set clear 1
  foreach bump_y $m6_centers {
    if { abs($y - $bump_y) < 3.0 } {
      set clear 0
    }
  }
  if { $clear && $y > $core_y0 + 2.0 && $y < $core_y1 - 2.0 } {
    lappend fill_centers $y
  }
}
lappend m6_centers {*}$fill_centers

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Find the spacing beside a strap, from the layer's spacing table at the strap's width
proc strap_spacing { layer_name width } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [ord::dbu_to_microns [$layer findV55Spacing [ord::microns_to_dbu $width] 0]]
}

# Offset of a pair centered near a point, with the track below the pair exactly one wire's clearance from it
# A wire on that track then keeps the strap's spacing, and the pair uses the fewest tracks that its width allows.
# pdngen centers the lower strap of a pair on the offset that it is given.
proc pair_offset { layer_name center width origin } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $first }]
  set spacing [strap_spacing $layer_name $width]
  set clearance [expr { [ord::microns_to_dbu $spacing] + [$layer getWidth] / 2 }]
  set edge [ord::microns_to_dbu [expr { $center - $width - $spacing / 2 }]]
  set track [expr { $first + round(double($edge - $clearance - $first) / $pitch) * $pitch }]
  return [expr { [ord::dbu_to_microns [expr { $track + $clearance }]] - $origin + $width / 2 }]
}

# Add the M6 and M7 pairs one by one
# pdngen wants a pitch even for a single pair. M6 stays 0.288 um wide, the width that the kit's wide M5 to M6 via
# rule is written for. The two straps of a pair stand at the spacing beside a wide strap, 72 nm on both layers.
foreach y [lsort -real $m6_centers] {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [strap_spacing M6 0.288] -pitch $bump_pitch \
    -number_of_straps 1 -offset [pair_offset M6 $y 0.288 $core_y0]
}
foreach x [lsort -real $m7_centers] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [strap_spacing M7 0.544] -pitch $bump_pitch \
    -number_of_straps 1 -offset [pair_offset M7 $x 0.544 $core_x0]
}

# Connect the core layers
# V6 cuts stand 78 by 80 nm apart, the closest that keeps the deck's 45 nm spacing, for 21 cuts a crossing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.08}

# SRAM grid
# M5 runs at twice the core density over the macros, whose M4 rails carry their whole current. The bottom halo is
# 0.18 um short of the placement halo, so that the core M5 straps still reach the top rail of the row under a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -orient {R0 MY} -grid_over_pg_pins -halo {1.08 0.9 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
