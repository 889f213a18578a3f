# ---------------------------------------------------------------------------
# spare_cells.tcl : spare groups spread by cell density, both halves
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Group mix
# ---------------------------------------------------------------------------

set spare_mix {}
set spare_tie ""
set group_width 0
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
        utl::error FLW 70 "spare group entry '$entry' names no cell with a count"
    }
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$inputs == 0 && [string match TIELO* $name]} {
        set spare_tie $master
        set tie_count $count
    } elseif {$outputs == 0} {
        utl::error FLW 71 "spare cell $name has no output"
    }
    lappend spare_mix $master $count
    incr group_width [expr {$count * [$master getWidth]}]
}
if {$spare_tie eq ""} {
    utl::error FLW 72 "the spare group has no TIELO cell for its inputs"
}
set groups $::env(SPARE_GROUPS)

# Every spare flop joins the core clock at its root, so the tree builder
# treats it as one more sink.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
if {$clock_net eq "NULL"} {
    utl::error FLW 73 "clock port $::env(SPARE_CLOCK) has no net"
}

# ---------------------------------------------------------------------------
# Cell area by bin
# ---------------------------------------------------------------------------

# The bounding box is cut into 8 x 8 bins, and each bin gets groups in
# proportion to the cell area that global placement put there. Bins under
# macros hold no cells and get none.
set die     [$block getDieArea]
set bins    8
set bin_x   [expr {double([$die dx]) / $bins}]
set bin_y   [expr {double([$die dy]) / $bins}]
set middle  [expr {([$die xMin] + [$die xMax]) / 2}]

set bin_cells {}
set bin_area  {}
set total     0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set key  [list [expr {min($bins - 1, int($x / $bin_x))}] [expr {min($bins - 1, int($y / $bin_y))}]]
    dict lappend bin_cells $key [list $x $y $area [lindex [split [$inst getName] .] 0]]
    if {![dict exists $bin_area $key]} {
        dict set bin_area $key 0.0
    }
    dict set bin_area $key [expr {[dict get $bin_area $key] + $area}]
    set total [expr {$total + $area}]
}

# Quotas by largest remainder
set quota {}
set given 0
set remainders {}
dict for {key area} $bin_area {
    set share [expr {$groups * $area / $total}]
    dict set quota $key [expr {int($share)}]
    incr given [expr {int($share)}]
    lappend remainders [list $key [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$groups - $given - 1}]] {
    dict incr quota [lindex $item 0]
}

# ---------------------------------------------------------------------------
# Group sites
# ---------------------------------------------------------------------------

# A bin with k groups is cut along x into k slices of equal cell area, and
# each group goes to the centroid of its slice, beside the logic that is
# densest there. The unit is the top-level instance that owns most of the
# slice's area.
set sites {}
dict for {key count} $quota {
    if {$count == 0} {
        continue
    }
    set cells [lsort -integer -index 0 [dict get $bin_cells $key]]
    set slice [expr {[dict get $bin_area $key] / $count}]
    set sum 0.0
    set sx 0.0
    set sy 0.0
    set units {}
    set done 0
    foreach cell $cells {
        lassign $cell x y area unit
        set sum [expr {$sum + $area}]
        set sx  [expr {$sx + $x * $area}]
        set sy  [expr {$sy + $y * $area}]
        if {![dict exists $units $unit]} {
            dict set units $unit 0.0
        }
        dict set units $unit [expr {[dict get $units $unit] + $area}]
        if {$sum >= $slice && [incr done] < $count} {
            lappend sites [list [expr {round($sx / $sum)}] [expr {round($sy / $sum)}] \
                               [lindex [lsort -real -decreasing -stride 2 -index 1 $units] 0]]
            set sum 0.0
            set sx 0.0
            set sy 0.0
            set units {}
        }
    }
    if {$sum > 0} {
        lappend sites [list [expr {round($sx / $sum)}] [expr {round($sy / $sum)}] \
                           [lindex [lsort -real -decreasing -stride 2 -index 1 $units] 0]]
    }
}
if {[llength $sites] != $groups} {
    utl::error FLW 74 "[llength $sites] spare sites found for $groups groups"
}

# Groups are numbered from south to north
set sites [lsort -integer -index 1 [lsort -integer -index 0 $sites]]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Cells of a group stand in one row, centred on the site; detailed placement
# legalizes them. Gates and ties are dont_touch, and so are the tie nets, so
# that no repair resizes, buffers or removes them. The flop stays free,
# since the tree builder stops on a dont_touch sink. Every net is named
# after its cell and pin: a tie net with its cell's own name stopped the
# netlist reader of sign-off's structure check.
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set halves {}
set units {}
set made 0
set area 0
set index 0
foreach site $sites {
    lassign $site cx cy owner
    set x [expr {($cx - $group_width / 2) / $site_width * $site_width}]
    set y [expr {$cy / $row_height * $row_height}]
    set prefix spare_$index

    set ties {}
    set members {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $spare_tie ${prefix}_tie$tie]
        set net  [odb::dbNet_create $block ${prefix}_tie${tie}_L]
        [$inst findITerm L] connect $net
        $inst setDoNotTouch 1
        lappend ties $net
        lappend members $inst
    }

    set pin 0
    foreach {master count} $spare_mix {
        if {$master eq $spare_tie} {
            continue
        }
        set kind [string tolower [lindex [split [$master getName] _] 0]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            lappend members $inst
            set clocked 0
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                    set clocked 1
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect [lindex $ties [expr {$pin % $tie_count}]]
                    incr pin
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect [odb::dbNet_create $block ${prefix}_${kind}_${copy}_[$mterm getName]]
                }
            }
            if {!$clocked} {
                $inst setDoNotTouch 1
            }
        }
    }

    foreach net $ties {
        $net setDoNotTouch 1
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr made
        incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }

    dict incr halves [expr {$cx < $middle ? "west" : "east"}]
    dict incr units $owner
    incr index
}

# The sorted store fills the west half's north and the staging store the
# east half's, so an ECO on either side of the crossbar needs groups of
# its own half.
foreach half {west east} {
    if {![dict exists $halves $half]} {
        utl::error FLW 75 "no spare group in the $half half"
    }
}
puts "spare: $index groups, $made cells, [format %.2f [expr {double($area) / $dbu / $dbu}]] um2"
puts "spare: groups by half $halves"
puts "spare: groups by unit [lsort -stride 2 -index 1 -integer -decreasing $units]"
