# Abstract of the routed block

# Write the pins and the occupied layers
# The obstructions that this writes cover the pins too and miss the die's lower edge, so views_abstract.py
# replaces them.
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
puts "views: wrote the raw abstract to $::env(VIEWS_RAW_LEF)"
