# Port buffers and global placement

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells that repair must not use
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# A buffer at every port that switches
buffer_ports

# The target of 62% counts standard cells against the core less macros and halos; the placer's density is
# per bin and leaves room for the repair buffers.
global_placement -timing_driven -routability_driven -density 0.70

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
