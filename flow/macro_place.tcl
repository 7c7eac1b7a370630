# Bank macro placement

source $::env(GAVLE_ROOT)/flow/geometry.tcl

# Find the bank macros by master and bank number
set block [ord::get_db_block]
set alf_halves [dict create]
set lmcs_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {fakeram_256x64 fakeram7_128x64} } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {(\d+)\D*$} $name -> bank] } {
    utl::error FLW 910 "macro_place: no bank number in $name"
  }
  if { $master eq "fakeram7_128x64" } {
    dict set lmcs_macros $bank $inst
  } elseif { [string match *low $name] } {
    dict set alf_halves $bank low $inst
  } elseif { [string match *high $name] } {
    dict set alf_halves $bank high $inst
  } else {
    utl::error FLW 911 "macro_place: $name is neither the low nor the high half of a bank"
  }
}

# Check that every bank is there
foreach bank {0 1 2 3 4 5 6 7} {
  foreach half {low high} {
    if { ![dict exists $alf_halves $bank $half] } {
      utl::error FLW 912 "macro_place: ALF bank $bank has no $half macro"
    }
  }
}
foreach bank {0 1 2 3} {
  if { ![dict exists $lmcs_macros $bank] } {
    utl::error FLW 913 "macro_place: LMCS bank $bank has no macro"
  }
}
puts "macro_place: found 16 ALF and 4 LMCS macros"

# Place a pair facing its channel: the west macro mirrored, the east one upright
proc place_pair { west east x y } {
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  set east_x [expr { $x + $width + $::geometry::channel_width }]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
  puts "macro_place: [$west getName] MY and [$east getName] R0 at ($x, $y)"
}

# Slot corners
set slot_x [geometry::slot_x]

# Fill the slots row by row from the north; the LMCS tiles take the middle row's west slot
set slots {
  {0 0 alf 0} {0 1 alf 1} {0 2 alf 2}
  {1 0 lmcs 0} {1 1 alf 3} {1 2 alf 4}
  {2 0 alf 5} {2 1 alf 6} {2 2 alf 7}
}
foreach slot $slots {
  lassign $slot row column kind bank
  set x [lindex $slot_x $column]
  set y [geometry::snap_row [expr { [lindex [geometry::row_span $row] 0] + $::geometry::row_halo }]]
  if { $kind eq "alf" } {
    place_pair [dict get $alf_halves $bank low] [dict get $alf_halves $bank high] $x $y
  } else {
    set lmcs_height [lindex [geometry::lmcs_tile] 1]
    place_pair [dict get $lmcs_macros 0] [dict get $lmcs_macros 1] $x $y
    place_pair [dict get $lmcs_macros 2] [dict get $lmcs_macros 3] $x [expr { $y + $lmcs_height + $::geometry::stack_gap }]
  }
}
