# Placed design without one luma lane, for the size check

# Remove every cell of pipe 2's second luma lane, as if synthesis had dropped it
# Pipe 2 exists in every accepted configuration, so the same damage serves 3 and 4 pipes.
set source build/flow/results/asap7/gavle_lmcs/base/3_place.odb
if { [info exists ::env(DAMAGE_SOURCE)] } {
  set source $::env(DAMAGE_SOURCE)
}
read_db $source
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {g_pipe?\[2?\].u_pipe/luma?\[1?\].lane/*} [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if { $removed == 0 } {
  utl::error FLW 990 "damage: no cell of g_pipe\[2\].u_pipe/luma\[1\].lane in $source"
}
puts "damage: $removed cells of g_pipe\[2\].u_pipe/luma\[1\].lane removed from $source"

# Write the copy
set target build/ci/size_damaged.odb
if { [info exists ::env(DAMAGE_TARGET)] } {
  set target $::env(DAMAGE_TARGET)
}
file mkdir [file dirname $target]
write_db $target
puts "damage: wrote $target"
