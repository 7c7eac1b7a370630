# Extraction of the routed database

# Extract in a session of its own
# Extraction rewrites the wires in memory without the router's patch shapes and wire extensions, so a database
# written after it in the same session fails sign-off's deck (24,022 V1 enclosure markers in run 9). This
# session writes only the parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
