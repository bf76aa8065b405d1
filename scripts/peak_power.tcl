# Power of the final layout over the peak window, typical corner, from the window's activity

set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Libraries and layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# With the SRAMs' clock-to-output arcs as the kit gives them, every pin from a read port to the next flop (the
# 1,408 flop inputs and the buffers between) kept no activity, though the SAIF gives it. The typical libraries are
# read with those arcs made combinational, which changes no power table.
foreach cell $sram_cells {
    set file [open $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib]
    set text [read $file]
    close $file
    if {[regsub -all {timing_type\s*:\s*rising_edge} $text {timing_type : combinational} text] == 0} {
        error "no clock-to-output arc in ${cell}_typ_1p20V_25C.lib"
    }
    set copy $::env(POWER_WORK)/${cell}_typ_1p20V_25C.lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Ports as the constraints drive and load them. No clock is set: every pin takes the simulated activity.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Annotated pins of the cells that Liberty describes
set pins 0
set annotated 0
foreach pin [get_pins *] {
    if {[[$pin instance] liberty_cell] eq "NULL" || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} { incr annotated }
}
puts "PINS $annotated annotated of $pins"

report_power -digits 6
