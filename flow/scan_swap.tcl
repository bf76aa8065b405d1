# Scan flops in place of the plain ones, before the power grid
# The kit's scan flops have two more pins than the plain ones, so each flop is made anew under its own name
# and keeps its nets; scan_en reaches every enable now, and the chains are stitched after global placement.

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set enable [$block findNet scan_en]
if {$enable eq "NULL"} { error "no scan_en net" }

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { lappend flops $inst }
}

foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
}
puts "scan swap: [llength $flops] flops"

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
