# Parasitics of a routed layout, from its DEF, with the kit's extraction rules

source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) written"
