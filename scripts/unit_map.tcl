# Unit map dump

read_db $::env(UNIT_MAP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(UNIT_MAP_OUT) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [[ord::get_db_tech] getDbUnitsPerMicron]"

# Name each instance's unit by its hierarchy
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set unit macro
  } elseif { [regexp {^g_pipe\\?\[(\d)\\?\]\.u_fetch} $name -> pipe] } {
    set unit fetch$pipe
  } elseif { [regexp {^g_pipe\\?\[(\d)\\?\]} $name -> pipe] } {
    set unit pipe$pipe
  } elseif { [regexp {^(u_\w+)} $name -> top_unit] } {
    set unit $top_unit
  } elseif { [string match TAP* [$master getName]] } {
    set unit tap
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName] [$inst getSourceType] $name"
}
close $out
