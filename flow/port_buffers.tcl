# Port buffers
# Setup repair takes out buffers that gain it nothing, port buffers too, and every input that switches must
# meet a buffer first. Inputs left without one get it back here; clock ports start their own trees.

set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    # antenna diodes on the port net don't count
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
    if {[llength $loads] == 1 && [string match sg13g2_dlygate* [$first getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_buffer
    incr restored
}
puts "port buffers: $restored inputs got their buffer back"
