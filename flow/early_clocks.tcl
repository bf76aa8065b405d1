# Early SRAM clocks
# The 2P state read (6.56 to 6.86 ns at the slow corner) keeps only about 0.2 ns of the cycle, so the state macros
# are clocked early, by at most CTS_EARLY_MACROS ahead of the mean register arrival. The tree builder already
# clocks most macros early; one that leads by more gets buffers in front of its clock pins until it doesn't,
# because the hold windows of its inputs move with it.

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(pkt_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no pkt_clk arrival at $pin" }
    expr {($early + $late) / 2}
}

set lead_limit $::env(CTS_EARLY_MACROS)
set mean [mean_clock_arrival pkt_clk slow]
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set path [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
    # clock pins by the clock net they hang on
    set groups {}
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend groups [[$iterm getNet] getName] [get_pins $path/[[$iterm getMTerm] getName]]
        }
    }
    dict for {net loads} $groups {
        for {set round 0} {$round < 3} {incr round} {
            set lead [expr {$mean - [clock_arrival [lindex $loads 0] slow]}]
            if {$lead <= $lead_limit + 0.02} break
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name macro_clock_delay \
                -net_name macro_clock_delay
            incr added
            estimate_parasitics -placement
        }
    }
}
puts "early clocks: $added buffers in front of SRAM clock pins"
