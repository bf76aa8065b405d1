# Power grid stage: row-free boxes at the taps, then the grid of flow/grid.tcl

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tap keep-outs
# No rows, so no rails, row stacks or cells, in a box at each tap's edge of the core. A tap's current then spreads
# through the TopMetal2 and TopMetal1 straps before any stack takes it down to the rails; with rows up to the tap,
# the top rails carried part of the strap's east-west current through the stacks beside it (run08, run09).
set keepout_width $::env(TAP_KEEPOUT_WIDTH)
set keepout_depth $::env(TAP_KEEPOUT_DEPTH)
source $::env(FLOW_DIR)/tap_places.tcl
set keepouts {}
if {$keepout_width > 0 && $keepout_depth > 0} {
    foreach {edge x} [tap_places $block $die_width] {
        if {$edge ni $::env(TAP_KEEPOUT_EDGES)} continue
        set y0 [expr {$edge eq "north" ? $core_top - $keepout_depth : $core_bottom}]
        lappend keepouts [list [expr {$x - $keepout_width / 2}] $y0 [expr {$x + $keepout_width / 2}] \
            [expr {$y0 + $keepout_depth}]]
    }
}
set cut 0
foreach box $keepouts {
    lassign [lmap v $box {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= $by0 || [$rbox yMin] >= $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set x0 [$rbox xMin]
        set x1 [$rbox xMax]
        set y [$rbox yMin]
        odb::dbRow_destroy $row
        set left [expr {($bx0 - $x0) / $site_width}]
        if {$left > 0} { odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $left $site_width }
        set right_x [expr {$x0 + int(ceil(double($bx1 - $x0) / $site_width)) * $site_width}]
        set right [expr {($x1 - $right_x) / $site_width}]
        if {$right > 0} { odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right $site_width }
        incr cut
    }
    odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
}
puts "tap keep-outs: [llength $keepouts] boxes of $keepout_width x $keepout_depth um, $cut rows cut"

source $::env(FLOW_DIR)/grid.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
