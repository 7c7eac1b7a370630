# Timing model at one corner

source $::env(GAVLE_ROOT)/scripts/views_load.tcl

# Read the functional constraints without the input drivers
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name gavle_lmcs_$corner -cell_name gavle_lmcs $::env(VIEWS_LIBERTY)
puts "views: wrote the $corner timing model to $::env(VIEWS_LIBERTY)"
