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

# Guides: a few registers held to a box (um) that lies between the logic they feed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guide 0
set guides [expr {[info exists ::env(PLACE_GUIDES)] ? $::env(PLACE_GUIDES) : ""}]
foreach {pattern x0 y0 x1 y1} $guides {
    set region [odb::dbRegion_create $block guide_$guide]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
        [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region guide_$guide]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} { error "place guide $pattern matches no cell" }
    puts "place guide $guide: $members cells of $pattern in ($x0 $y0) ($x1 $y1)"
    incr guide
}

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
