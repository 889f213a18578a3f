# ---------------------------------------------------------------------------
# pins.tcl : ports placed by interface on the L's edges
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc outline_value {block name} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        utl::error FLW 20 "the outline has no $name; floorplan.tcl did not run"
    }
    return [$property getValue]
}

set width   [expr {round([outline_value $block outline_width]  * $dbu)}]
set height  [expr {round([outline_value $block outline_height] * $dbu)}]
set notch_x [expr {round([outline_value $block notch_x] * $dbu)}]
set notch_y [expr {round([outline_value $block notch_y] * $dbu)}]

# ---------------------------------------------------------------------------
# Port lists
# ---------------------------------------------------------------------------

proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Lane 0 enters on the notch's west edge and lane 1 on its south edge; the
# clock, the core reset and the handshake sit next to the inner corner.
set notch_west  [concat clk in_valid in_ready {in_keep[0]} in_last [bus in_data 127]]
set notch_south [concat rst_n {in_keep[1]} [bus in_data 255 128]]

set west [concat fp_valid fp_ready {fp_keep[0]} {fp_first[0]} [bus fp_cell 7] [bus fp_data 127] \
                 fp_last {fp_keep[1]} {fp_first[1]} [bus fp_cell 15 8] [bus fp_data 255 128]]

# South edge, west to east: scan inputs, AHB on fclk, egress next to the
# FIFO, scan outputs.
set south [concat scan_en [bus scan_in 15] fclk hresetn hsel hwrite hready [bus htrans 1] [bus hsize 2] \
                  [bus haddr 11] [bus hwdata 31] hreadyout hresp [bus hrdata 31] \
                  eg_ready eg_valid [bus eg_face 2] [bus eg_data 127] [bus scan_out 15]]

# ---------------------------------------------------------------------------
# Edges
# ---------------------------------------------------------------------------

# Each edge: ports, layer, fixed coordinate, span, and the side of the edge
# on which the die lies (+1 towards larger coordinates). The notch edges
# are die edges of the polygon, so their pins face the notch from inside.
set corner_gap [expr {round(1.0 * $dbu)}]
set edges [list \
    notch_west  $notch_west  M4 vertical   $notch_x [expr {$notch_y + $corner_gap}] [expr {$height - $corner_gap}] -1 \
    notch_south $notch_south M5 horizontal $notch_y [expr {$notch_x + $corner_gap}] [expr {$width - $corner_gap}]  -1 \
    west        $west        M6 vertical   0        $corner_gap                     [expr {$height - $corner_gap}] 1 \
    south       $south       M5 horizontal 0        $corner_gap                     [expr {$width - $corner_gap}]  1]

# Every port must be on exactly one edge.
set listed {}
foreach {edge ports layer_name direction at low high inward} $edges {
    foreach port $ports {
        if {[dict exists $listed $port]} {
            utl::error FLW 21 "$port is listed on $edge and [dict get $listed $port]"
        }
        dict set listed $port $edge
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $listed $name]} {
        utl::error FLW 22 "port $name has no edge"
    }
}

# ---------------------------------------------------------------------------
# Tracks free of the grid
# ---------------------------------------------------------------------------

# Tracks whose pin would touch a supply strap or a macro obstruction near
# the edge are skipped. Neighbouring pins keep two tracks between them.
# A pin keeps three pitches from a strap: at one spacing plus a width, the
# router marked the line-end rules between 16 pins and the M5 and M6 straps.
proc free_tracks {block layer direction at low high inward length} {
    set grid   [$block findTrackGrid $layer]
    set tracks [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
    set margin [expr {3 * [$layer getPitch]}]
    set near_low  [expr {$inward > 0 ? $at : $at - $length}]
    set near_high [expr {$inward > 0 ? $at + $length : $at}]

    set blocked {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} {
                    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    # A macro blocks the layer only if its view has an obstruction there.
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set layers [lmap obstruction [$master getObstructions] {$obstruction getTechLayer}]
        if {$layer ni $layers} {
            continue
        }
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        set taken 0
        foreach shape $blocked {
            lassign $shape x0 y0 x1 y1
            if {$direction eq "vertical"} {
                set across [expr {$x0 < $near_high && $x1 > $near_low}]
                set along  [expr {$y0 < $track + $margin && $y1 > $track - $margin}]
            } else {
                set across [expr {$y0 < $near_high && $y1 > $near_low}]
                set along  [expr {$x0 < $track + $margin && $x1 > $track - $margin}]
            }
            if {$across && $along} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            lappend free $track
        }
    }
    return $free
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set placed 0
foreach {edge ports layer_name direction at low high inward} $edges {
    set layer  [$tech findLayer $layer_name]
    set half   [expr {[$layer getWidth] / 2}]
    set length [expr {max(round(0.2 * $dbu), int(ceil(double([$layer getArea]) / [$layer getWidth])))}]
    set tracks [free_tracks $block $layer $direction $at $low $high $inward $length]
    set count  [llength $ports]
    if {[llength $tracks] < 3 * $count} {
        utl::error FLW 23 "$edge: [llength $tracks] free $layer_name tracks for $count pins"
    }

    # Pins spread evenly over the free tracks of the edge, in list order.
    set step [expr {double([llength $tracks]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set port  [lindex $ports $index]
        set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 24 "port $port is not in the design"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set inner [expr {$at + $inward * $length}]
        if {$direction eq "vertical"} {
            set box [list [expr {min($at, $inner)}] [expr {$track - $half}] [expr {max($at, $inner)}] [expr {$track + $half}]]
        } else {
            set box [list [expr {$track - $half}] [expr {min($at, $inner)}] [expr {$track + $half}] [expr {max($at, $inner)}]]
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
        incr placed
    }
    puts "pins: $edge $count on $layer_name, [llength $tracks] free tracks"
}

puts "pins: $placed placed"

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# The block is fed on its M9 straps only. Shapes that the grid leaves as
# pins where lower straps meet the die edge are dropped, and each pin is
# rebuilt from its M9 shapes.
set removed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set keep {}
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M9"} {
                lappend keep [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr removed
            }
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {[llength $keep]} {
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $keep {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus $status
        }
    }
}
puts "pins: $removed supply pin shapes off M9 removed"
