# Ties of their own for macro inputs held at a constant through buffers
# The placer's repair buffers the constant nets of flops without a reset, and a macro input left on such a tree
# hangs on a weak buffer's long wire. The flow propagates the constant and sees no slew there, sign-off does
# not (pcl-s1's first pass: A_BM[0] of a lane bank at 0.72 ns against its 0.60 ns limit at the slow corner).
# Each such pin gets its own tie cell beside it; the nets it leaves are returned for routing again.

proc constant_level {net} {
    set level ""
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        switch -glob $master {
            sg13g2_tiehi { return [expr {$inverted ? 0 : 1}] }
            sg13g2_tielo { return [expr {$inverted ? 1 : 0}] }
            sg13g2_buf_* { set net [[[$driver getInst] findITerm A] getNet] }
            sg13g2_inv_* { set net [[[$driver getInst] findITerm A] getNet]; set inverted [expr {!$inverted}] }
            default { return "" }
        }
    }
    return ""
}

proc tie_macro_inputs {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
    set ports [dict create 1 L_HI 0 L_LO]
    set left {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
            }
            if {[string match sg13g2_tie* $driver]} continue
            set level [constant_level $net]
            if {$level eq ""} continue
            set name "[$inst getName]_tie_[string map {[ _ ] _} [[$iterm getMTerm] getName]]"
            set tie [odb::dbInst_create $block [dict get $masters $level] $name]
            set box [$iterm getBBox]
            $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $tie setPlacementStatus PLACED
            set tied [odb::dbNet_create $block "${name}_net"]
            $iterm disconnect
            $iterm connect $tied
            [$tie findITerm [dict get $ports $level]] connect $tied
            lappend left [$net getName]
            incr count
        }
    }
    puts "macro ties: $count macro inputs moved from buffered constant nets to ties of their own"
    return [lsort -unique $left]
}
