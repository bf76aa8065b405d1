# Grid trial, second part: static analysis of one supply net of a trial layout, with each instance's power from a
# sign-off power table (instance, cell, ..., total_w), sources of 10 um squares on TopMetal2 at the taps, and the
# currents of every grid segment written for scripts/em_check. An instance that the table lacks takes its cell's
# mean power. It runs in the open tool, whose analysis sign-off uses, on the trial's DEF.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_def $::env(TRIAL_OUT)/grid.def
set block [ord::get_db_block]
set net $::env(TRIAL_NET)
set volts [expr {$net eq "VDD" ? 1.2 : 0.0}]

set power [dict create]
set sums [dict create]
set counts [dict create]
set file [open $::env(TRIAL_POWER)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "grid_em: $::env(TRIAL_POWER) is no power table (header: $header)"
}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields end]
    dict set power [lindex $fields 0] $watts
    dict incr counts [lindex $fields 1]
    dict set sums [lindex $fields 1] [expr {[dict exists $sums [lindex $fields 1]] ? [dict get $sums [lindex $fields 1]] + $watts : $watts}]
}
close $file

set given 0
set estimated 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {[dict exists $power $name]} {
        set watts [dict get $power $name]
        incr given
    } elseif {[dict exists $counts $cell]} {
        set watts [expr {[dict get $sums $cell] / [dict get $counts $cell]}]
        incr estimated
    } else {
        set watts 0.0
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
puts [format "grid_em: %d instances from the table, %d at their cell's mean, %.2f mW in all" $given $estimated [expr {$total * 1e3}]]

# The analysis feeds a net over its block pins: any pins of the net become wires, and the taps the only pins
set tech [ord::get_db_tech]
set supply [$block findNet $net]
set wire [odb::dbSWire_create $supply ROUTED]
foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$supply getBTerms] 0]
if {$bterm eq ""} { set bterm [odb::dbBTerm_create $supply ${net}_tap] }
set bpin [odb::dbBPin_create $bterm]
set dbu [$block getDbUnitsPerMicron]
set taps 0
set file [open $::env(TRIAL_OUT)/supply_taps.txt]
while {[gets $file line] >= 0} {
    lassign $line tap_net edge x y
    if {$tap_net ne $net} continue
    odb::dbBox_create $bpin [$tech findLayer TopMetal2] [expr {round(($x - 5.0) * $dbu)}] [expr {round(($y - 5.0) * $dbu)}] \
        [expr {round(($x + 5.0) * $dbu)}] [expr {round(($y + 5.0) * $dbu)}]
    incr taps
}
close $file
$bpin setPlacementStatus FIRM
puts "grid_em: $taps taps of $net"

foreach other {VDD VSS} {
    set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? 1.2 : 0.0}]
}
analyze_power_grid -net $net -enable_em -em_outfile $::env(TRIAL_OUT)/$net.current.csv \
    -voltage_file $::env(TRIAL_OUT)/$net.voltage.csv
