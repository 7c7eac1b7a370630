# Scan flip-flop swap

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  utl::error FLW 930 "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Drop the crossing exceptions that name registers
# The swap makes new instances, and an exception keeps only the objects that it was given, so the constraints are
# read again after the swap.
foreach {from to} {clk hclk hclk clk} {
  unset_path_exceptions -setup -hold -from [all_registers -clock $from] -to [get_clocks $to]
}

# Swap every plain flip-flop for its scan twin, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    continue
  }
  if { ![string match DFFHQN* $master_name] } {
    utl::error FLW 931 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped for SDFHx1, scan inputs left for stitching"

# Read the constraints again on the scan flip-flops
read_sdc $::env(FLOW_SDC)
