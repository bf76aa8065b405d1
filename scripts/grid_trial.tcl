# Grid trial, first part: the layout of TRIAL_ODB with its supply wires removed and the grid of flow/grid.tcl
# built again with the settings in the environment. The cells stay where they are and signal wires are kept,
# so the result serves only the grid analysis (scripts/grid_em.tcl), not routing or sign-off.

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(TRIAL_ODB)

set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
        incr removed
    }
}
puts "grid trial: $removed supply wires removed"

source $::env(FLOW_DIR)/grid.tcl
if {$::env(ROW_STACK_WIDEN_RATIO) > 0} {
    widen_loaded_stacks $block $::row_stack_cuts $::env(FLOW_DIR)/cell_power.tsv $::env(ROW_STACK_WIDEN_RATIO)
} else {
    widen_clock_buffer_stacks $block $::row_stack_cuts
}

write_db $::env(TRIAL_OUT)/grid.odb
write_def $::env(TRIAL_OUT)/grid.def
