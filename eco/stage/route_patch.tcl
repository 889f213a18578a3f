# ---------------------------------------------------------------------------
# route_patch.tcl : route the touched nets of a metal-only patch
# ---------------------------------------------------------------------------

set start_time [clock milliseconds]

proc fail {text} {
    puts stderr "eco-route: FAIL $text"
    exit 1
}

# ECO_ROUTE_STEP is route, which routes the patched DEF, or check, which
# reads the spliced DEF back and checks it whole.
set step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : ""}]
switch -- $step {
    route   { set inputs {ECO_PATCHED_DEF ECO_ROUTE_TIME_LIMIT} }
    check   { set inputs {ECO_CHECK_DEF} }
    default { fail "ECO_ROUTE_STEP '$step' is neither route nor check" }
}
foreach name [concat {ECO_LEFS ECO_TOUCHED_NETS ECO_ROUTE_DIR ECO_ROUTE_BOTTOM_LAYER ECO_ROUTE_TOP_LAYER} $inputs] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set layout [expr {$step eq "route" ? $::env(ECO_PATCHED_DEF) : $::env(ECO_CHECK_DEF)}]
foreach path [concat $::env(ECO_LEFS) [list $layout $::env(ECO_TOUCHED_NETS)]] {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
}
set route_dir $::env(ECO_ROUTE_DIR)
file mkdir $route_dir

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The final database crashes the router in this mode, so the session
# starts from LEF and DEF.
if {[catch {
    foreach lef $::env(ECO_LEFS) {
        read_lef $lef
    }
    read_def $layout
} message]} {
    fail "layout does not load: $message"
}
set block [ord::get_db_block]
set tech  [[$block getDataBase] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Marker reader and notch rule of the flow
set stage_tag eco-route
source [file join [file dirname [file normalize [info script]]] .. .. flow routed.tcl]

# ---------------------------------------------------------------------------
# Layer range
# ---------------------------------------------------------------------------

set bottom_layer [$tech findLayer $::env(ECO_ROUTE_BOTTOM_LAYER)]
set top_layer    [$tech findLayer $::env(ECO_ROUTE_TOP_LAYER)]
foreach layer [list $bottom_layer $top_layer] name {ECO_ROUTE_BOTTOM_LAYER ECO_ROUTE_TOP_LAYER} {
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "$name '$::env($name)' is no routing layer"
    }
}
set bottom_level [$bottom_layer getRoutingLevel]
set top_level    [$top_layer getRoutingLevel]
if {$top_level <= $bottom_level} {
    fail "top layer [$top_layer getName] is not above bottom layer [$bottom_layer getName]"
}

# M5 opens only on request, and the masks above it are never reopened.
if {$top_level > 5} {
    fail "top layer [$top_layer getName] is above M5, whose masks are held"
}
set layer_range "[$bottom_layer getName]-[$top_layer getName]"

# Wire into pins may lie below the bottom layer, so every layer up to the
# top is allowed to the new wiring.
set allowed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend allowed [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
              && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
        lappend allowed [$layer getName]
    }
}
set channel [open $route_dir/allowed_layers.txt w]
puts $channel $allowed
close $channel

set not_enough "the touched nets do not route within $layer_range"
if {$top_level < 5} {
    set next_layer [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
    append not_enough ", so [$top_layer getName] is not enough; ECO_ROUTE_TOP_LAYER=$next_layer opens $next_layer"
}

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# The list holds DEF names, whose escapes the DEF reader drops. A touched
# net that still has wiring in the patched DEF keeps it as released, less
# the stubs to pins it lost, and gets branches to the pins it gained.
set touched  {}
set released {}
set channel [open $::env(ECO_TOUCHED_NETS)]
set listed [split [read $channel] \n]
close $channel
foreach line $listed {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    if {[llength [split $name]] != 1} {
        fail "touched net list: '$line' is not one name"
    }
    set odb_name [regsub -all {\\(.)} $name {\1}]
    set net [$block findNet $odb_name]
    if {$net eq "NULL"} {
        fail "touched net $name is not in $layout"
    }
    if {[$net isSpecial]} {
        fail "touched net $name is a special net"
    }
    if {[dict exists $touched $odb_name]} {
        fail "touched net $name is listed twice"
    }
    if {[llength [$net getSWires]] > 0} {
        fail "touched net $name has special wiring in $layout"
    }
    dict set touched $odb_name $name
    if {$step eq "route" && [$net getWire] ne "NULL"} {
        dict set released $odb_name 1
    }
}
if {[dict size $touched] == 0} {
    fail "$::env(ECO_TOUCHED_NETS) lists no net"
}
puts "eco-route: $step, [dict size $touched] touched nets, layers $layer_range"

# In the check, nets that kept released wiring have it on the held layers
# too, which the comparison with the released DEF covers.
set branch_nets {}
set pin_count   {}
set kept_nets   {}
if {$step eq "check"} {
    if {![info exists ::env(ECO_BRANCH_PLAN)] || ![file isfile $::env(ECO_BRANCH_PLAN)]} {
        fail "ECO_BRANCH_PLAN names no branch plan"
    }
    set channel [open $::env(ECO_BRANCH_PLAN)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^net (\S+) } $line -> name]} {
            dict set kept_nets $name 1
        }
    }
    close $channel
}

set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]

# One line of the wiring table for each touched net, and the faults. The
# lengths are centre lines, with the end extensions taken off each box.
proc touched_wiring {} {
    global block dbu touched top_level layer_range not_enough shape iterator branch_nets pin_count kept_nets
    set lines    {}
    set failures {}
    set box      {}
    set total    0.0
    set count    0
    foreach odb_name [lsort [dict keys $touched]] {
        set net   [$block findNet $odb_name]
        set name  [dict get $touched $odb_name]
        set pins  [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set wires [list [$net getWire]]
        if {[dict exists $pin_count $odb_name]} {
            set pins  [dict get $pin_count $odb_name]
            set wires {}
            if {[dict exists $branch_nets $odb_name]} {
                foreach branch [dict get $branch_nets $odb_name] {
                    lappend wires [$branch getWire]
                }
            }
        }
        set above {}
        set lengths {}
        set vias    {}
        foreach wire $wires {
            if {$wire eq "NULL"} {
                continue
            }
            $iterator begin $wire
            while {[$iterator next $shape]} {
                set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$box eq ""} {
                    set box $shape_box
                } else {
                    set box [list [expr {min([lindex $box 0], [lindex $shape_box 0])}] \
                                 [expr {min([lindex $box 1], [lindex $shape_box 1])}] \
                                 [expr {max([lindex $box 2], [lindex $shape_box 2])}] \
                                 [expr {max([lindex $box 3], [lindex $shape_box 3])}]]
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
                    if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
                        dict set above [[$via getTopLayer] getName] 1
                    }
                    continue
                }
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} {
                    dict set above [$layer getName] 1
                }
                if {[$iterator isPatch]} {
                    continue
                }
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                if {![dict exists $lengths [$layer getName]]} {
                    dict set lengths [$layer getName] 0.0
                }
                dict set lengths [$layer getName] \
                    [expr {[dict get $lengths [$layer getName]] + double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
            }
        }
        if {$pins > 1 && [lindex $wires 0] eq "NULL" && ![dict exists $pin_count $odb_name]} {
            lappend failures "touched net $name has no wire; $not_enough"
        }
        if {[dict exists $branch_nets $odb_name]} {
            foreach branch [dict get $branch_nets $odb_name] {
                if {[$branch getWire] eq "NULL"} {
                    lappend failures "branch [$branch getName] of touched net $name has no wire; $not_enough"
                }
            }
        }
        if {[dict size $above] > 0 && ![dict exists $kept_nets $name]} {
            lappend failures "touched net $name has wiring on [join [dict keys $above] {, }], above $layer_range"
        }
        set length 0.0
        set by_layer {}
        foreach layer [lsort -dictionary [dict keys $lengths]] {
            set length [expr {$length + [dict get $lengths $layer]}]
            lappend by_layer [format "%s %.3f" $layer [dict get $lengths $layer]]
        }
        set net_vias 0
        set by_cut {}
        foreach cut [lsort -dictionary [dict keys $vias]] {
            incr net_vias [dict get $vias $cut]
            lappend by_cut "$cut [dict get $vias $cut]"
        }
        set total [expr {$total + $length}]
        incr count $net_vias
        lappend lines [format "%-40s %4d %10.3f %6d  %-40s %s" $name $pins $length $net_vias \
                           [expr {$by_layer eq "" ? "-" : [join $by_layer ", "]}] \
                           [expr {$by_cut eq "" ? "-" : [join $by_cut ", "]}]]
    }
    set header [format "%-40s %4s %10s %6s  %-40s %s" Net Pins "Length um" Vias "Length by layer (um)" \
                    "Vias by cut layer"]
    list [linsert $lines 0 $header] $failures $box $total $count
}

# Antenna violations of each touched net, with a report for each
# Nets that kept released wiring are checked whole only in the check of
# the spliced DEF, and through their branches before it.
proc touched_antennas {folder} {
    global touched pin_count branch_nets
    file mkdir $folder
    set checked {}
    foreach odb_name [lsort [dict keys $touched]] {
        if {![dict exists $pin_count $odb_name]} {
            lappend checked $odb_name [dict get $touched $odb_name]
        } elseif {[dict exists $branch_nets $odb_name]} {
            foreach branch [dict get $branch_nets $odb_name] {
                lappend checked [$branch getName] [$branch getName]
            }
        }
    }
    set lines {}
    set total 0
    foreach {odb_name name} $checked {
        set report $folder/[regsub -all {[^A-Za-z0-9_.-]} $name _].rpt
        if {[catch {check_antennas -verbose -net $odb_name -report_file $report} count]} {
            fail "check_antennas on $name: $count"
        }
        if {![string is integer -strict $count]} {
            fail "check_antennas on $name returned '$count'"
        }
        if {$count > 0} {
            lappend lines [format "%-40s %d (%s)" $name $count $report]
            incr total $count
        }
    }
    list $total $lines
}

# Nets of two or more pins without wire, other than the touched ones
proc unwired_nets {} {
    global block touched
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc wiring_faults {} {
    if {[catch {check_wiring} count]} {
        fail "check_wiring: $count"
    }
    if {![string is integer -strict $count]} {
        fail "check_wiring returned '$count'"
    }
    return $count
}

proc write_report {path title rows tables failures} {
    set channel [open $path w]
    puts $channel $title
    puts $channel ""
    foreach {label value} $rows {
        puts $channel [format "%-34s %s" $label $value]
    }
    foreach {heading lines} $tables {
        if {[llength $lines] == 0} {
            continue
        }
        puts $channel ""
        if {$heading ne ""} {
            puts $channel $heading
        }
        foreach line $lines {
            puts $channel $line
        }
    }
    if {[llength $failures] > 0} {
        puts $channel ""
        foreach failure $failures {
            puts $channel "FAIL $failure"
        }
    }
    close $channel
    set channel [open $path]
    puts [read $channel]
    close $channel
}

# ---------------------------------------------------------------------------
# Check of the spliced DEF
# ---------------------------------------------------------------------------

# The whole layout is checked, held nets included, so the splice must leave
# the same notch artefacts as the release and nothing else.
if {$step eq "check"} {
    lassign [touched_wiring] lines failures box total count
    lassign [touched_antennas $route_dir/check_antenna] antennas antenna_lines
    if {$antennas > 0} {
        lappend failures "$antennas antenna violations on touched nets"
    }
    set opens [wiring_faults]
    if {$opens != 0} {
        lappend failures "check_wiring finds $opens faults in $layout"
    }
    set unwired [unwired_nets]
    if {[llength $unwired] > 0} {
        lappend failures "[llength $unwired] nets have no wire: [join [lrange $unwired 0 9] {, }]"
    }
    file delete $route_dir/check_drc.rpt
    if {[catch {drt::check_drc -output_file $route_dir/check_drc.rpt} message]} {
        fail "drt::check_drc: $message"
    }
    lassign [classify [read_markers $route_dir/check_drc.rpt]] artefacts real_markers
    set channel [open $route_dir/marked_nets.txt w]
    foreach marker $real_markers {
        foreach marked [marker_nets $marker] {
            puts $channel [$marked getName]
        }
    }
    close $channel
    if {[llength $real_markers] > 0} {
        lappend failures "drt::check_drc finds [llength $real_markers] markers ($route_dir/check_drc.rpt)"
    }
    set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
    write_report $route_dir/check_report.txt "Check of the spliced DEF" [list \
        "Routed DEF"         $layout \
        "Wire read back"     [format "%.3f um, %d vias" $total $count] \
        "Check markers"      "[llength $real_markers] real, $artefacts notch artefacts" \
        "Wiring faults"      $opens \
        "Antenna violations" $antennas \
        "Session time"       [format "%.1f s" $seconds]] \
        [list "Antenna violations" $antenna_lines] $failures
    if {[llength $failures] > 0} {
        fail [join $failures "\neco-route: FAIL "]
    }
    puts "eco-route: check passes"
    exit 0
}

# ---------------------------------------------------------------------------
# Held nets as special wiring
# ---------------------------------------------------------------------------

# The router moves regular wires of other nets to make way, whatever their
# type or dont_touch, so every net that stays is made special and its wires
# become special shapes of the same geometry. Nets without wires are made
# special too, so that neither router routes them.

# A net that lost its wire without being listed would stay open.
set unwired [unwired_nets]
if {[llength $unwired] > 0} {
    fail "[llength $unwired] nets without wire are not listed as touched: [join [lrange $unwired 0 9] {, }]"
}

set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "eco-route: $held_nets nets held with $held_shapes shapes"

# ---------------------------------------------------------------------------
# Released wiring of touched nets
# ---------------------------------------------------------------------------

# Each shape of a released wire becomes an edge between points, as DEF
# writes it: a segment joins the points on its centre line, a via joins its
# point on both layers and a patch only covers. A pin touches an edge that
# overlaps it on a layer of the pin.

proc boxes_touch {first second} {
    lassign $first  layer x0 y0 x1 y1
    lassign $second other u0 v0 u1 v1
    expr {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

proc pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

proc touches_pin {edge pin} {
    foreach box [dict get $edge boxes] {
        foreach pin_box $pin {
            if {[boxes_touch $box $pin_box]} {
                return 1
            }
        }
    }
    return 0
}

proc wire_edges {net} {
    global shape iterator
    set edges {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            set boxes {}
            foreach via_box [$via getBoxes] {
                lappend boxes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] \
                                   [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
            lappend edges [dict create kind via via $via x $x y $y boxes $boxes \
                               level [[$via getTopLayer] getRoutingLevel] layer $top \
                               nodes [list "$bottom $x $y" "$top $x $y"] \
                               sign "via [$via getName] $x $y"]
            continue
        }
        set layer [$shape getTechLayer]
        set name  [$layer getName]
        set box   [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set edge  [dict create layer $name tech_layer $layer boxes [list $box] level [$layer getRoutingLevel]]
        if {[$iterator isPatch]} {
            lappend edges [dict merge $edge [dict create kind rect nodes {} sign "rect [join $box]"]]
            continue
        }
        lassign $box name x0 y0 x1 y1
        set width [$layer getWidth]
        if {$y1 - $y0 == $width && $x1 - $x0 >= $width} {
            set y [expr {($y0 + $y1) / 2}]
            set ends [list [expr {$x0 + $width / 2}] $y [expr {$x1 - $width / 2}] $y]
        } elseif {$x1 - $x0 == $width} {
            set x [expr {($x0 + $x1) / 2}]
            set ends [list $x [expr {$y0 + $width / 2}] $x [expr {$y1 - $width / 2}]]
        } else {
            fail "net [$net getName] has a $name wire of [expr {$x1 - $x0}] by [expr {$y1 - $y0}] dbu, not of the layer width"
        }
        lassign $ends a b c d
        lappend edges [dict merge $edge [dict create kind wire ends $ends \
                                             nodes [list "$name $a $b" "$name $c $d"] sign "wire $name $ends"]]
    }

    # Points inside a segment, where a via or another segment meets it
    set points {}
    foreach edge $edges {
        foreach node [dict get $edge nodes] {
            dict set points $node 1
        }
    }
    set index 0
    foreach edge $edges {
        if {[dict get $edge kind] eq "wire"} {
            lassign [dict get $edge ends] a b c d
            set nodes [dict get $edge nodes]
            foreach node [dict keys $points] {
                lassign $node layer x y
                if {$layer eq [dict get $edge layer] && $x >= min($a, $c) && $x <= max($a, $c)
                    && $y >= min($b, $d) && $y <= max($b, $d) && [lsearch -exact $nodes $node] < 0} {
                    lappend nodes $node
                }
            }
            lset edges $index [dict replace $edge nodes $nodes]
        }
        incr index
    }
    return $edges
}

# Groups of edges that share points; patches join what they overlap
proc edge_groups {edges alive} {
    set parent {}
    foreach index $alive {
        dict set parent $index $index
    }
    set owner {}
    foreach index $alive {
        foreach node [dict get [lindex $edges $index] nodes] {
            if {[dict exists $owner $node]} {
                union_edges parent $index [dict get $owner $node]
            } else {
                dict set owner $node $index
            }
        }
    }
    foreach index $alive {
        set edge [lindex $edges $index]
        if {[dict get $edge kind] ne "rect"} {
            continue
        }
        foreach other $alive {
            if {$other != $index && [dict get [lindex $edges $other] kind] ne "rect"
                && [touches_pin [lindex $edges $other] [dict get $edge boxes]]} {
                union_edges parent $index $other
            }
        }
    }
    set groups {}
    foreach index $alive {
        dict lappend groups [find_edge parent $index] $index
    }
    dict values $groups
}

proc find_edge {parent_name index} {
    upvar $parent_name parent
    while {[dict get $parent $index] != $index} {
        set index [dict get $parent $index]
    }
    return $index
}

proc union_edges {parent_name first second} {
    upvar $parent_name parent
    dict set parent [find_edge parent $first] [find_edge parent $second]
}

# Pins of other nets under the released wiring, found through a grid of
# 2 um cells, so that only nearby instances are read.
set cell_size [expr {2 * $dbu}]
set grid {}
set released_edges {}
dict for {odb_name _} $released {
    set edges [wire_edges [$block findNet $odb_name]]
    dict set released_edges $odb_name $edges
    set index 0
    foreach edge $edges {
        foreach box [dict get $edge boxes] {
            lassign $box layer x0 y0 x1 y1
            for {set column [expr {$x0 / $cell_size}]} {$column <= $x1 / $cell_size} {incr column} {
                for {set row [expr {$y0 / $cell_size}]} {$row <= $y1 / $cell_size} {incr row} {
                    dict lappend grid "$column $row" [list $odb_name $index]
                }
            }
        }
        incr index
    }
}
set lost {}
foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    set near {}
    for {set column [expr {[$inst_box xMin] / $cell_size}]} {$column <= [$inst_box xMax] / $cell_size} {incr column} {
        for {set row [expr {[$inst_box yMin] / $cell_size}]} {$row <= [$inst_box yMax] / $cell_size} {incr row} {
            if {[dict exists $grid "$column $row"]} {
                foreach item [dict get $grid "$column $row"] {
                    dict set near $item 1
                }
            }
        }
    }
    if {[dict size $near] == 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        set pin [pin_boxes $iterm]
        foreach item [dict keys $near] {
            lassign $item odb_name index
            if {$pin_net ne "NULL" && [$pin_net getName] eq $odb_name} {
                continue
            }
            if {[touches_pin [lindex [dict get $released_edges $odb_name] $index] $pin]} {
                dict set lost $odb_name $index [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set pin_net [$bterm getNet]
    foreach bpin [$bterm getBPins] {
        foreach bpin_box [$bpin getBoxes] {
            set pin [list [list [[$bpin_box getTechLayer] getName] [$bpin_box xMin] [$bpin_box yMin] \
                               [$bpin_box xMax] [$bpin_box yMax]]]
            dict for {odb_name edges} $released_edges {
                if {$pin_net ne "NULL" && [$pin_net getName] eq $odb_name} {
                    continue
                }
                set index 0
                foreach edge $edges {
                    if {[touches_pin $edge $pin]} {
                        dict set lost $odb_name $index "port [$bterm getName]"
                    }
                    incr index
                }
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Stubs to lost pins
# ---------------------------------------------------------------------------

# Shapes that touch a lost pin go, and so does each shape next to a removed
# one that then joins the wiring at one point at most and touches none of
# the net's own pins. Only these may go, so the net keeps every other
# released shape, patches included.
set pruned_count 0
set plan         {}
set tap_cover    {}
dict for {odb_name edges} $released_edges {
    set net  [$block findNet $odb_name]
    set name [dict get $touched $odb_name]
    set own  {}
    foreach iterm [$net getITerms] {
        dict set own [list iterm $iterm] [pin_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach bpin_box [$bpin getBoxes] {
                lappend boxes [list [[$bpin_box getTechLayer] getName] [$bpin_box xMin] [$bpin_box yMin] \
                                   [$bpin_box xMax] [$bpin_box yMax]]
            }
        }
        dict set own [list bterm $bterm] $boxes
    }
    set all [lsearch -all [lrepeat [llength $edges] x] x]
    if {[llength [edge_groups $edges $all]] != 1} {
        fail "the released wiring of $name does not connect as one path"
    }

    set removed {}
    set pins_lost {}
    if {[dict exists $lost $odb_name]} {
        dict for {index pin} [dict get $lost $odb_name] {
            dict set removed $index 1
            dict set pins_lost $pin 1
        }
    }
    set touching_own {}
    set index 0
    foreach edge $edges {
        foreach pin [dict values $own] {
            if {[touches_pin $edge $pin]} {
                dict set touching_own $index 1
            }
        }
        incr index
    }
    set frontier [dict keys $removed]
    while {[llength $frontier] > 0} {
        set next {}
        foreach gone $frontier {
            foreach node [dict get [lindex $edges $gone] nodes] {
                set index 0
                foreach edge $edges {
                    if {![dict exists $removed $index] && [lsearch -exact [dict get $edge nodes] $node] >= 0} {
                        dict set next $index 1
                    }
                    incr index
                }
            }
        }
        set frontier {}
        foreach candidate [dict keys $next] {
            if {[dict exists $removed $candidate] || [dict exists $touching_own $candidate]} {
                continue
            }
            set joined 0
            foreach node [dict get [lindex $edges $candidate] nodes] {
                set index 0
                foreach edge $edges {
                    if {$index != $candidate && ![dict exists $removed $index]
                        && [lsearch -exact [dict get $edge nodes] $node] >= 0} {
                        incr joined
                        break
                    }
                    incr index
                }
            }
            if {$joined <= 1} {
                dict set removed $candidate 1
                lappend frontier $candidate
            }
        }
    }
    # A net left with one pin needs no wire at all.
    if {[dict size $own] <= 1} {
        set index 0
        foreach edge $edges {
            dict set removed $index 1
            incr index
        }
    }
    if {[dict size $removed] > 0} {
        set index 0
        foreach edge $edges {
            if {[dict get $edge kind] eq "rect" && ![dict exists $removed $index]} {
                set covered 0
                set other 0
                foreach neighbour $edges {
                    if {$other != $index && [dict get $neighbour kind] ne "rect" && ![dict exists $removed $other]
                        && [touches_pin $neighbour [dict get $edge boxes]]} {
                        set covered 1
                    }
                    incr other
                }
                if {!$covered} {
                    dict set removed $index 1
                }
            }
            incr index
        }
    }

    # Pruning on a held layer changes a held mask.
    set alive {}
    set index 0
    foreach edge $edges {
        if {[dict exists $removed $index]} {
            if {[dict get $edge level] > $top_level} {
                fail "the stub of $name to [join [dict keys $pins_lost] {, }] has [dict get $edge sign], above $layer_range"
            }
            dict lappend plan $odb_name "prune [dict get $edge sign]"
            incr pruned_count
        } else {
            lappend alive $index
        }
        incr index
    }
    if {[llength $alive] > 0 && [llength [edge_groups $edges $alive]] != 1} {
        fail "the wiring of $name falls apart without the stub to [join [dict keys $pins_lost] {, }]"
    }
    if {[llength $alive] == 0 && [dict size $own] > 1} {
        fail "$name loses its whole released wiring with [join [dict keys $pins_lost] {, }]; clear its wiring in the patched DEF"
    }

    # Pins reached by the kept wiring, and pins that need a branch
    set gained {}
    dict for {term boxes} $own {
        set reached 0
        foreach index $alive {
            if {[touches_pin [lindex $edges $index] $boxes]} {
                set reached 1
                break
            }
        }
        if {!$reached && [dict size $own] > 1} {
            lappend gained $term
        }
    }
    dict set released_alive $odb_name $alive
    dict set released_gained $odb_name $gained
    dict set released_lost $odb_name [dict keys $pins_lost]
    dict set pin_count $odb_name [dict size $own]
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

# The gained pins that lie nearest to one released M2 to M4 segment of the
# net get a net of their own, whose other pin is a block pin with the box
# of that segment and of the patches on it, since the router does not
# connect to special shapes. These shapes and the vias on the segment leave
# the held copy, so only segments whose other neighbours on their layer are
# vias and patches can serve. Each of those vias keeps its pad on the other
# layer, so the held metal there keeps its area.
# Taps on which an earlier try left a marker are passed over.
set excluded {}
if {[info exists ::env(ECO_TAP_EXCLUDE)] && [file isfile $::env(ECO_TAP_EXCLUDE)]} {
    set channel [open $::env(ECO_TAP_EXCLUDE)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            dict set excluded [string trim $line] 1
        }
    }
    close $channel
}

set branch_count 0
dict for {odb_name edges} $released_edges {
    set net    [$block findNet $odb_name]
    set name   [dict get $touched $odb_name]
    set alive  [dict get $released_alive $odb_name]
    set taps   {}
    set tapped {}
    foreach gained [dict get $released_gained $odb_name] {
        lassign $gained kind term
        if {$kind ne "iterm"} {
            fail "$name gained block pin [$term getName], which takes no branch"
        }
        set pin_box [$term getBBox]
        set best {}
        foreach index $alive {
            set edge [lindex $edges $index]
            if {[dict get $edge kind] ne "wire" || ([dict exists $tapped $index] && ![dict exists $taps $index])
                || [dict get $edge level] < $bottom_level || [dict get $edge level] > $top_level} {
                continue
            }
            if {[dict exists $excluded "$odb_name [dict get $edge sign]"]} {
                continue
            }
            set tap_box [lindex [dict get $edge boxes] 0]
            set cover {}
            foreach other $alive {
                if {$other == $index || ![touches_pin [lindex $edges $other] [list $tap_box]]} {
                    continue
                }
                if {[dict get [lindex $edges $other] kind] eq "wire"} {
                    set cover ""
                    break
                }
                lappend cover $other
            }
            if {$cover eq ""} {
                continue
            }

            # Two taps may not share a via, since its pad would stay held
            # against the other tap's wire.
            if {![dict exists $taps $index]} {
                set shared 0
                foreach other $cover {
                    if {[dict exists $tapped $other]} {
                        set shared 1
                    }
                }
                if {$shared} {
                    continue
                }
            }
            lassign $tap_box _ x0 y0 x1 y1
            set distance [expr {max(0, $x0 - [$pin_box xMax], [$pin_box xMin] - $x1)
                                + max(0, $y0 - [$pin_box yMax], [$pin_box yMin] - $y1)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $cover]
            }
        }
        if {$best eq ""} {
            fail "$name has no released M2 to M4 segment free for a branch to [[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        lassign $best distance index cover
        dict lappend taps $index [list $term $distance]
        dict set tap_cover $odb_name $index $cover
        foreach other [concat $index $cover] {
            dict set tapped $other [dict get [lindex $edges $index] layer]
        }
    }

    dict for {index terms} $taps {
        set edge [lindex $edges $index]
        if {[$block findNet "eco_branch_$branch_count"] ne "NULL" || [$block findBTerm "eco_tap_$branch_count"] ne "NULL"} {
            fail "the layout already has a net eco_branch_$branch_count or a pin eco_tap_$branch_count"
        }
        set branch [odb::dbNet_create $block "eco_branch_$branch_count"]
        $branch setSigType SIGNAL
        set bterm [odb::dbBTerm_create $branch "eco_tap_$branch_count"]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        foreach other [concat $index [dict get $tap_cover $odb_name $index]] {
            set shape_edge [lindex $edges $other]
            if {[dict get $shape_edge kind] ne "via"} {
                lassign [lindex [dict get $shape_edge boxes] 0] layer_name x0 y0 x1 y1
                odb::dbBox_create $bpin [dict get $shape_edge tech_layer] $x0 $y0 $x1 $y1
            }
        }
        $bpin setPlacementStatus FIRM
        foreach item $terms {
            lassign $item term distance
            $term disconnect
            $term connect $branch
            dict lappend plan $odb_name [format "branch eco_branch_%d %s/%s tap %s at %.3f um" $branch_count \
                [[$term getInst] getName] [[$term getMTerm] getName] [dict get $edge sign] \
                [expr {double($distance) / $dbu}]]
        }
        dict lappend branch_nets $odb_name $branch
        incr branch_count
    }

    # Held copy of the kept wiring
    odb::dbWire_destroy [$net getWire]
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach index $alive {
        set edge [lindex $edges $index]
        if {[dict exists $tapped $index]} {
            if {[dict get $edge kind] eq "via"} {
                foreach box [dict get $edge boxes] {
                    lassign $box layer_name x0 y0 x1 y1
                    set layer [$tech findLayer $layer_name]
                    if {$layer_name ne [dict get $tapped $index] && [$layer getType] eq "ROUTING"} {
                        odb::dbSBox_create $special_wire $layer $x0 $y0 $x1 $y1 NONE
                    }
                }
            }
            continue
        }
        if {[dict get $edge kind] eq "via"} {
            odb::dbSBox_create $special_wire [dict get $edge via] [dict get $edge x] [dict get $edge y] NONE
        } else {
            lassign [lindex [dict get $edge boxes] 0] layer_name x0 y0 x1 y1
            odb::dbSBox_create $special_wire [dict get $edge tech_layer] $x0 $y0 $x1 $y1 NONE
        }
    }
    $net setSpecial
}

set channel [open $route_dir/branches.txt w]
foreach odb_name [lsort [dict keys $released_edges]] {
    set name [dict get $touched $odb_name]
    puts $channel [format "net %s kept %d lost %s" $name [llength [dict get $released_alive $odb_name]] \
                       [expr {[llength [dict get $released_lost $odb_name]] ? [join [dict get $released_lost $odb_name] ,] : "-"}]]
    if {[dict exists $plan $odb_name]} {
        foreach line [dict get $plan $odb_name] {
            puts $channel "  $line"
        }
    }
}
close $channel
puts "eco-route: [dict size $released_edges] nets keep released wiring, $pruned_count stub shapes pruned, $branch_count branches"

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal $layer_range -clock $layer_range

if {[catch {
    global_route -guide_file $route_dir/route.guide -congestion_report_file $route_dir/congestion.rpt
} message]} {
    fail "global route: $message; $not_enough"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# A route that does not converge stops at the time limit with its markers
# left, which fails below. Antennas are cured by metal bridges alone,
# because a metal-only patch may add no diode.
set time_limit $::env(ECO_ROUTE_TIME_LIMIT)
if {![string is integer -strict $time_limit] || $time_limit <= 0} {
    fail "ECO_ROUTE_TIME_LIMIT '$time_limit' is no count of seconds"
}
file delete $route_dir/route_drc.rpt
set route_start [clock milliseconds]
if {[catch {
    detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1 \
        -bottom_routing_layer [$bottom_layer getName] -top_routing_layer [$top_layer getName] \
        -droute_time_limit $time_limit -bridge_antennas
} message]} {
    fail "detailed route: $message"
}
set markers [detailed_route_num_drvs]
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
if {$route_seconds >= $time_limit} {
    fail "the router stopped at ECO_ROUTE_TIME_LIMIT ($time_limit s) with $markers markers"
}
if {![file isfile $route_dir/route_drc.rpt]} {
    fail "the router wrote no marker report"
}
set route_markers [read_markers $route_dir/route_drc.rpt]
if {[llength $route_markers] != $markers} {
    fail "$route_dir/route_drc.rpt lists [llength $route_markers] markers, the router counts $markers"
}
lassign [classify $route_markers] artefacts real_markers
if {[llength $real_markers] > 0} {
    set failures [list "the router left [llength $real_markers] markers ($route_dir/route_drc.rpt); $not_enough"]
} else {
    set failures {}
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

lassign [touched_wiring] lines wiring_failures box total count
set failures [concat $failures $wiring_failures]

lassign [touched_antennas $route_dir/antenna] antennas antenna_lines
if {$antennas > 0} {
    lappend failures "$antennas antenna violations on touched nets"
}

set opens [wiring_faults]
if {$opens != 0} {
    lappend failures "check_wiring finds $opens faults"
}

# The rule check over the new wiring, with a margin, sees what the router's
# own count may pass over.
set margin [expr {2 * $dbu}]
if {$box eq ""} {
    fail "the touched nets have no wiring to check"
}
set check_box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
                    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
file delete $route_dir/area_drc.rpt
if {[catch {drt::check_drc -output_file $route_dir/area_drc.rpt -box $check_box} message]} {
    fail "drt::check_drc: $message"
}
lassign [classify [read_markers $route_dir/area_drc.rpt]] area_artefacts area_markers
if {[llength $area_markers] > 0} {
    lappend failures "drt::check_drc finds [llength $area_markers] markers in {$check_box} ($route_dir/area_drc.rpt)"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# The held nets come out as special nets, which the splice ignores: it
# takes only the touched nets from this DEF.
if {[catch {write_def $route_dir/session.def} message]} {
    fail "write_def: $message"
}

set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
write_report $route_dir/route_report.txt "Routing of the touched nets" [list \
    "Patched DEF"        $layout \
    "Touched nets"       [dict size $touched] \
    "Held nets"          "$held_nets ($held_shapes shapes)" \
    "Released wiring"    "[dict size $released_edges] touched nets, $pruned_count stub shapes pruned, $branch_count branches" \
    "Layers allowed"     "$layer_range, [[$tech findRoutingLayer 1] getName] for pin access" \
    "New wire"           [format "%.3f um, %d vias" $total $count] \
    "Router markers"     "[llength $real_markers] real, $artefacts notch artefacts" \
    "Area check markers" "[llength $area_markers] real, $area_artefacts notch artefacts" \
    "Wiring faults"      $opens \
    "Antenna violations" $antennas \
    "Session time"       [format "%.1f s" $seconds]] \
    [list "" $lines "Antenna violations" $antenna_lines] $failures

if {[llength $failures] > 0} {
    fail [join $failures "\neco-route: FAIL "]
}
puts "eco-route: routed in [format %.1f $seconds] s"
