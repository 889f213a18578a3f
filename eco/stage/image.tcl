# ---------------------------------------------------------------------------
# image.tcl : picture of a patch's nets on the ECO layout
# ---------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Only the touched nets keep their wires in this session, and the picture
# covers their cells with a 5 um border. The DEF on disk is not changed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set box   {}
set shown {}
foreach name [split [string trim [read [open $::env(IMAGE_NETS)]]] "\n"] {
    set net [$block findNet [regsub -all {\\(.)} $name {\1}]]
    if {$net eq "NULL"} {
        error "image: no net $name"
    }
    dict set shown [$net getName] 1
    foreach iterm [$net getITerms] {
        set bbox [[$iterm getInst] getBBox]
        set points [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq ""} {
            set box $points
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $points 0])}] [expr {min([lindex $box 1], [lindex $points 1])}] \
                         [expr {max([lindex $box 2], [lindex $points 2])}] [expr {max([lindex $box 3], [lindex $points 3])}]]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $shown [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set area [list [expr {[lindex $box 0] / double($dbu) - 5}] [expr {max(0, [lindex $box 1] / double($dbu) - 5)}] \
               [expr {[lindex $box 2] / double($dbu) + 5}] [expr {[lindex $box 3] / double($dbu) + 5}]]

save_image -area $area -width 900 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} $::env(IMAGE_FILE)
