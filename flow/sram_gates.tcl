# ---------------------------------------------------------------------------
# sram_gates.tcl : SRAM clock gates fixed beside the macro clock pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Each macro's gate stands in the row beside its clock pin, one clock
# buffer's width from the row's end at the macro, so that the pin buffer of
# the clock join (cts.tcl) fits between the gate and the pin. The gate is
# firm through placement, so that the placer puts the enable logic around
# it and not the other way round. A gate left to the placer drives the
# macro pin over whatever wire it lands at, and its enable is timed against
# the wrong place.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gap           [expr {[$buffer_master getWidth] + $dbu / 2}]

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 60 "clock pin of macro [$inst getName] is not connected"
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 61 "macro [$inst getName] is not clocked by a clock gate of its own"
    }
    if {[llength [$net getITerms]] != 2} {
        utl::error FLW 62 "the gated clock of macro [$inst getName] has other loads"
    }
    set gate [$driver getInst]

    # Beside the pin: west of a pin on the west edge, east of one on the
    # east edge, in the row segment that ends nearest the macro there
    set box       [$clock_pin getBBox]
    set pin_x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set width     [[$gate getMaster] getWidth]
    set west      [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
    set row ""
    foreach candidate [$block getRows] {
        set row_box [$candidate getBBox]
        if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} {
            continue
        }
        if {$west && [$row_box xMax] <= [$macro_box xMin]} {
            set span [expr {[$macro_box xMin] - [$row_box xMax]}]
        } elseif {!$west && [$row_box xMin] >= [$macro_box xMax]} {
            set span [expr {[$row_box xMin] - [$macro_box xMax]}]
        } else {
            continue
        }
        if {$row eq "" || $span < $best_span} {
            set row $candidate
            set best_span $span
        }
    }
    if {$row eq ""} {
        utl::error FLW 63 "no row beside the clock pin of macro [$inst getName]"
    }
    set row_box [$row getBBox]
    if {$west} {
        set target [expr {[$row_box xMax] - $gap - $width}]
    } else {
        set target [expr {[$row_box xMin] + $gap}]
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($target - $row_x) / $site) * $site}]

    # Step away from the macro past any cell already fixed there (taps)
    set step [expr {$west ? -$site : $site}]
    for {set tries 0} {$tries < 64} {incr tries} {
        set blocked 0
        foreach other [$block getInsts] {
            if {$other eq $gate || ![$other isFixed]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x
                && [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            break
        }
        set x [expr {$x + $step}]
    }
    if {$blocked || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        utl::error FLW 65 "no free site beside the clock pin of macro [$inst getName]"
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    incr placed
    puts [format "sram_gates: %-36s beside %-28s at %.3f %.3f" [$gate getName] [$inst getName] \
              [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
}

if {$placed != 9} {
    utl::error FLW 64 "$placed SRAM clock gates placed, 9 expected"
}
