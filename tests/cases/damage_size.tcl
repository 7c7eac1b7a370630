# Placed design without one luma lane, for the size check

# Remove every cell of pipe 2's second luma lane, as if synthesis had dropped it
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

file mkdir build/ci
write_db build/ci/size_damaged.odb
