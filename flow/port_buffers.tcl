# Port buffers

# Move each port's buffer to its pin
# Global placement pulls a port buffer toward its loads, and repair cannot buffer the wire between a port and its
# buffer, which the SDC's BUFx2 driver then drives alone (desc_data[77] reached 374 ps of slew over 136 um in run 5).
# At the pin, the long wire lies after the buffer, where repair can size and buffer it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }

  # Put the buffer just inside the core, opposite the pin
  set pin [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved port buffers moved to their pins"

# Upsize the weak drivers of long output wires
# Most output registers drive their port through the x1 inverter after the scan flip-flop's QN, and many sit far
# from their pins. In run 7 such an inverter 77 um from its output buffer read 244 ps of slew at placement and
# 352 ps once routed at the slow corner. An x4 driver takes a wire over 40 um, half that length, to well under the
# limit whatever the route.
set db [ord::get_db]
set upsized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set input [$buffer findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [[[$input getNet] getFirstOutput] getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr { abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y) }]
  if { $distance <= [$block micronsToDbu 40] } {
    continue
  }
  set name [[$driver getMaster] getName]
  if { ![regsub {^(INV|BUF)x[1-3]_} $name {\1x4_} stronger] } {
    continue
  }
  set master [$db findMaster $stronger]
  if { $master eq "NULL" } {
    error "port_buffers: no master $stronger"
  }
  $driver swapMaster $master
  incr upsized
}
puts "port_buffers: $upsized drivers of output wires over 40 um upsized to x4"
