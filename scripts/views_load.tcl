# Final netlist with sign-off's parasitics

# Read the corner's cells and the final netlist
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design gavle_lmcs

# Read the corner's parasitics
# Sign-off's SPEF declares '|' as its divider but names the flat netlist's nets and pins with their slashes, so it
# is read with the netlist's divider.
read_spef $::env(VIEWS_SPEF)

# Fail on a driver without parasitics whose net reaches a load
# The clock tree's dummy loads, tie cells and unread inputs drive nets with no load, which extraction leaves out.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly] } {
    if { $partly ne "" && $count > 0 } {
      utl::error FLW 960 "views: $count drivers are partly without parasitics"
    }
    continue
  }
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  if { [get_pins -quiet $name] ne "" } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    utl::error FLW 961 "views: unparsed line in the annotation report: $line"
  }
  set loads 0
  if { $net ni {"" NULL} } {
    set loads [expr { [llength [get_pins -quiet -of_objects $net]] - 1 }]
    if { [get_ports -quiet [get_full_name $net]] ne "" } {
      incr loads
    }
  }
  if { $loads > 0 } {
    puts "views: $name drives a load without parasitics"
    incr missing
  } else {
    incr unloaded
  }
}
if { $missing > 0 } {
  utl::error FLW 962 "views: $missing drivers with loads have no parasitics in $::env(VIEWS_SPEF)"
}
puts "views: parasitics on every loaded net, $unloaded drivers without a load left out"
