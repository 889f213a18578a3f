# ---------------------------------------------------------------------------
# pins.tcl : ports placed by interface on the rectangle's edges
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

# The integrator abuts the whole east edge. Lane 1 enters on its southern
# half and lane 0 on its northern half, each next to its quantizer lane.
# The clock, the core reset and the handshake sit at the middle, next to
# the input registers.
set east [concat [bus in_data 255 128] {in_keep[1]} in_valid in_last clk rst_n \
                 in_ready {in_keep[0]} [bus in_data 127]]

# fp_ready enables the drain's output buffer, whose registers stand at
# their fp_data pins along the whole west edge, so the handshake sits at
# the middle of the edge, between the two lanes. With it at the south end,
# fp_ready was the worst input of the placed trial (-6.9 ps at 0.8 ns).
set west [concat {fp_keep[0]} {fp_first[0]} [bus fp_cell 7] [bus fp_data 127] \
                 fp_valid fp_ready fp_last \
                 {fp_keep[1]} {fp_first[1]} [bus fp_cell 15 8] [bus fp_data 255 128]]

# South edge, west to east: scan inputs, AHB on fclk, egress east of the
# FIFO, scan outputs. eg_ready enables the egress output registers beside
# the eg_data pins, so the handshake sits between the two halves of the
# word (it was -5.0 ps at the west end of the group).
set south [concat scan_en [bus scan_in 15] fclk hresetn hsel hwrite hready [bus htrans 1] [bus hsize 2] \
                  [bus haddr 11] [bus hwdata 31] hreadyout hresp [bus hrdata 31] \
                  [bus eg_data 63] eg_ready eg_valid [bus eg_face 2] [bus eg_data 127 64] [bus scan_out 15]]

# ---------------------------------------------------------------------------
# Edges
# ---------------------------------------------------------------------------

# Each edge: ports, layer, fixed coordinate, span, and the side of the edge
# on which the die lies (+1 towards larger coordinates).
set corner_gap [expr {round(1.0 * $dbu)}]
set edges [list \
    east  $east  M4 vertical   $width $corner_gap [expr {$height - $corner_gap}] -1 \
    west  $west  M6 vertical   0      $corner_gap [expr {$height - $corner_gap}] 1 \
    south $south M5 horizontal 0      $corner_gap [expr {$width - $corner_gap}]  1]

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
# Strap-free access bands
# ---------------------------------------------------------------------------

# Straps that run along a pin edge on the layers next to the pins' own are
# cut back over the edge's span, with their vias. With the first M5 and M7
# straps 0.24 and 1.08 um from the west edge, the router had no room to
# leave a port's track and jogged one track through M7, leaving two V6 cuts
# 64 nm apart next to the pin (runs 22 and 23).
set band_depth [expr {round(2.0 * $dbu)}]
set band_gap   [expr {round(1.0 * $dbu)}]

proc routing_level {layer} {
    expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}
}

proc trim_band {block edge layer_name direction at low high inward depth gap} {
    set tech  [[ord::get_db] getTech]
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    set band_low  [expr {$inward > 0 ? $at : $at - $depth}]
    set band_high [expr {$inward > 0 ? $at + $depth : $at}]
    set span_low  [expr {$low - $gap}]
    set span_high [expr {$high + $gap}]
    set trimmed 0
    set vias 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set cleared {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set box_layer [$box getTechLayer]
                if {abs([routing_level $box_layer] - $level) > 1} {
                    continue
                }
                # Long straps along the edge only, not the patches of via stacks
                if {$direction eq "vertical"} {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high along_low along_high
                } else {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high along_low along_high
                }
                if {$along_high - $along_low < 10 * $gap} {
                    continue
                }
                if {$across_high <= $band_low || $across_low >= $band_high
                    || $along_high <= $span_low || $along_low >= $span_high} {
                    continue
                }
                set shape [$box getWireShapeType]
                # Stubs shorter than the gap are dropped with the rest
                set pieces {}
                set from $along_low
                set to   $along_high
                if {$span_low - $along_low >= $gap} {
                    lappend pieces [list $along_low $span_low]
                    set from $span_low
                }
                if {$along_high - $span_high >= $gap} {
                    lappend pieces [list $span_high $along_high]
                    set to $span_high
                }
                lappend cleared [list $across_low $across_high $from $to]
                odb::dbSBox_destroy $box
                foreach piece $pieces {
                    lassign $piece from to
                    if {$direction eq "vertical"} {
                        odb::dbSBox_create $swire $box_layer $across_low $from $across_high $to $shape
                    } else {
                        odb::dbSBox_create $swire $box_layer $from $across_low $to $across_high $shape
                    }
                }
                incr trimmed
            }
        }

        # Vias that landed on a removed stretch go with it, and so do the
        # M3 and M4 patches of the rails' stacks. The rails' own M1 to M2
        # vias stay.
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[routing_level [$via getBottomLayer]] < 2} {
                        continue
                    }
                } elseif {[routing_level [$box getTechLayer]] < 3} {
                    continue
                }
                set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
                lassign [expr {$direction eq "vertical" ? [list $center_x $center_y] : [list $center_y $center_x]}] across along
                foreach region $cleared {
                    lassign $region region_low region_high region_from region_to
                    set hit [expr {$across >= $region_low && $across <= $region_high
                                   && $along >= $region_from && $along <= $region_to}]
                    if {$hit} {
                        odb::dbSBox_destroy $box
                        incr vias
                        break
                    }
                }
            }
        }
    }
    puts "pins: $edge band, $trimmed straps cut back, $vias vias and patches removed"
}

foreach {edge ports layer_name direction at low high inward} $edges {
    trim_band $block $edge $layer_name $direction $at $low $high $inward $band_depth $band_gap
}

# ---------------------------------------------------------------------------
# Tracks free of the grid
# ---------------------------------------------------------------------------

# Tracks whose pin would touch a supply strap or a macro obstruction near
# the edge are skipped. Neighbouring pins keep two tracks between them.
# A pin keeps three pitches from a strap, at its sides and beyond its inner
# end: at one spacing plus a width, the router marked the line-end rules
# between 16 pins and the M5 and M6 straps, and a strap that began 47 nm
# past three pins' ends on the re-derived outline broke M5 spacing there.
proc free_tracks {block layer direction at low high inward length} {
    set grid   [$block findTrackGrid $layer]
    set tracks [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
    set margin [expr {3 * [$layer getPitch]}]
    set near_low  [expr {$inward > 0 ? $at : $at - $length - $margin}]
    set near_high [expr {$inward > 0 ? $at + $length + $margin : $at}]

    # Supply shapes on the pin layer, and via arrays on the cut layers just
    # above and below it
    set level [$layer getRoutingLevel]
    set blocked {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set near [expr {[routing_level [$via getBottomLayer]] <= $level
                                    && [routing_level [$via getTopLayer]] >= $level}]
                } else {
                    set near [expr {[$box getTechLayer] eq $layer}]
                }
                if {$near} {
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

# The grid runs the M9 straps 9 nm past the die's north and south edges,
# which would put the supply pins outside the abstract's outline. They are
# cut back to the die.
set die [$block getDieArea]
set clipped 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set y_low  [expr {max([$box yMin], [$die yMin])}]
            set y_high [expr {min([$box yMax], [$die yMax])}]
            if {$y_low == [$box yMin] && $y_high == [$box yMax]} {
                continue
            }
            set shape [list [$box getTechLayer] [$box xMin] $y_low [$box xMax] $y_high [$box getWireShapeType]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire {*}$shape
            incr clipped
        }
    }
}
puts "pins: $clipped M9 straps cut back to the die"

# The block is fed on its M9 straps only. Shapes that the grid leaves as
# pins where lower straps meet the die edge are dropped, and each pin is
# rebuilt from its M9 shapes, within the die.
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
                lappend keep [list $layer [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
                                  [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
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
