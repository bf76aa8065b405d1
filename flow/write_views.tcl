# Abstract, netlist, constraints and parasitics of the final layout for the top level

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)

# Abstract with pins, supply pins and obstructions
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Netlist without fill and decap, which carry no signal
set spacers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $views/$top.v
write_sdc -no_timestamp $views/$top.sdc

# Parasitics of each corner from the flow's own extraction: the platform's rules, scaled for slow and fast
source $::env(FLOW_DIR)/extract_corners.tcl
extract_corners $views/$top
file rename -force $views/$top.spef $views/${top}_typ.spef
foreach corner {slow fast} {
    file rename -force $views/$top.$corner.spef $views/${top}_$corner.spef
}
