# Port buffers and global placement

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells that repair must not use
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# The routability mode inflates cells by the router's view of congestion, with the same reserves
source $::env(FLOW_DIR)/route_layers.tcl

# A buffer at every port that switches
buffer_ports

# The target of 62% counts standard cells against the core less macros and halos; the placer's density is
# per bin and leaves room for the repair buffers.
set options {}
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven -routability_target_rc_metric $::env(GPL_ROUTABILITY_TARGET_RC_METRIC)
}
global_placement {*}$options -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
