# ---------------------------------------------------------------------------
# routed.tcl : marker, rerouting and timing procs on routed databases
# ---------------------------------------------------------------------------

# Sourced by the ECO and the power recovery, which set block, dbu, stem,
# stage_tag and fail before they call these.

# ---------------------------------------------------------------------------
# Router markers
# ---------------------------------------------------------------------------

# Each marker is a dict of type, sources, layer and box (dbu).
proc read_markers {path} {
    global block dbu
    if {![file exists $path]} {
        fail "no marker report $path"
    }
    set channel [open $path]
    set markers {}
    set marker  {}
    set number  0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {$marker eq "" && [regexp {^violation type: (.+)$} $line - type]} {
            set marker [dict create type [string trim $type]]
        } elseif {[dict exists $marker type] && ![dict exists $marker sources]
                  && [regexp {^\s+srcs:(.*)$} $line - sources]} {
            dict set marker sources [regexp -all -inline {\S+} $sources]
        } elseif {[dict exists $marker sources]
                  && [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                          $line - x1 y1 x2 y2 layer]} {
            dict set marker layer $layer
            dict set marker box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            lappend markers $marker
            set marker {}
        } else {
            close $channel
            fail "line $number of $path not understood: $line"
        }
    }
    close $channel
    if {$marker ne ""} {
        fail "$path ends inside a marker"
    }
    return $markers
}

# The check's report and the markers that it stores must agree, so that a
# report whose form has changed cannot pass as a short one.
proc check_markers {round} {
    global block stem
    set path ${stem}_drc_$round.rpt
    file delete $path
    if {[catch {drt::check_drc -output_file $path -marker_name ECO} message]} {
        fail "the router's check did not run: $message"
    }
    set stored 0
    set category [$block findMarkerCategory ECO]
    if {$category ne "NULL"} {
        foreach type [$category getMarkerCategories] {
            incr stored [$type getMarkerCount]
        }
        odb::dbMarkerCategory_destroy $category
    }
    set markers [read_markers $path]
    if {[llength $markers] != $stored} {
        fail "$path lists [llength $markers] markers, the check stored $stored"
    }
    file copy -force $path ${stem}_drc.rpt
    return $markers
}

# Inner edges of the die polygon, as {vertical|horizontal at low high}
proc notch_edges {} {
    global block
    set die    [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set edges  {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $start x1 y1
        lassign $end x2 y2
        if {$x1 == $x2 && $x1 != [$die xMin] && $x1 != [$die xMax]} {
            lappend edges [list vertical $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
        } elseif {$y1 == $y2 && $y1 != [$die yMin] && $y1 != [$die yMax]} {
            lappend edges [list horizontal $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
        }
    }
    return $edges
}

# The router reads the notch as an obstruction, so every port on a notch
# edge carries a short and an end-of-line marker of no width there. Such a
# marker lies exactly on the edge, at most 2 dbu across, between the port's
# net and an unnamed obstruction, and spans the port's own pin, which ends
# on that edge.
proc notch_artefact {marker edges} {
    global block
    if {[dict get $marker type] ni {Short Lef58SpacingEndOfLine}} {
        return 0
    }
    set sources [dict get $marker sources]
    if {[llength $sources] != 2 || "obstruction:" ni $sources
        || ![regexp {^net:(.+)$} [lsearch -inline -not -exact $sources obstruction:] - name]} {
        return 0
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [dict get $marker box] x1 y1 x2 y2
    foreach edge $edges {
        lassign $edge direction at low high
        if {$direction eq "vertical"} {
            lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
        } else {
            lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
        }
        if {$across_low + $across_high != 2 * $at || $across_high - $across_low > 2
            || $along_low < $low || $along_high > $high} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne [dict get $marker layer]} {
                        continue
                    }
                    if {$direction eq "vertical"} {
                        set ends_on [expr {[$shape xMin] == $at || [$shape xMax] == $at}]
                        set spanned [expr {$along_low <= [$shape yMin] && [$shape yMax] <= $along_high}]
                    } else {
                        set ends_on [expr {[$shape yMin] == $at || [$shape yMax] == $at}]
                        set spanned [expr {$along_low <= [$shape xMin] && [$shape xMax] <= $along_high}]
                    }
                    if {$ends_on && $spanned} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

proc routable {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc marker_nets {marker} {
    global block
    set nets {}
    foreach source [dict get $marker sources] {
        if {[regexp {^net:(.+)$} $source - name] && [routable [set net [$block findNet $name]]]} {
            lappend nets $net
        }
    }
    return $nets
}

proc marker_text {marker} {
    global dbu
    lassign [dict get $marker box] x1 y1 x2 y2
    format "%s on %s, %s, at (%.3f, %.3f) - (%.3f, %.3f) um" [dict get $marker type] [dict get $marker layer] \
        [join [dict get $marker sources]] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]
}

# Count of notch artefacts and list of real markers. A real marker without
# a net that rerouting can move stops the stage.
proc classify {markers} {
    set edges [notch_edges]
    set artefacts 0
    set real {}
    set stuck {}
    foreach marker $markers {
        if {[notch_artefact $marker $edges]} {
            incr artefacts
        } else {
            lappend real $marker
            if {[llength [marker_nets $marker]] == 0} {
                lappend stuck "  [marker_text $marker]"
            }
        }
    }
    if {[llength $stuck]} {
        fail "[llength $stuck] router markers are neither at the notch nor on a signal net:\n[join $stuck \n]"
    }
    list $artefacts $real
}

# ---------------------------------------------------------------------------
# Rerouting
# ---------------------------------------------------------------------------

set rerouted {}

proc destroy_wires {nets} {
    global rerouted
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted [$net getName] 1
    }
}

proc reroute {nets} {
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    route_detail
}

# Nets of the pins and cells that an error names
proc named_nets {text} {
    global block
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $text] {
        set word [string trimright $word .]
        if {[routable [set net [$block findNet $word]]]} {
            lappend nets $net
        } elseif {[set iterm [$block findITerm $word]] ne "NULL" && [routable [$iterm getNet]]} {
            lappend nets [$iterm getNet]
        } elseif {[set inst [$block findInst $word]] ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[routable [$iterm getNet]]} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    lsort -unique $nets
}

# On a routed block the router can stop on a pin it finds no way into, on
# nets that were not touched. Their wires are destroyed too and the route
# is run once more.
proc route_detail {} {
    global stem
    set drc ${stem}_route_drc.rpt
    if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
        return
    }
    set nets [named_nets $message]
    if {[llength $nets] == 0} {
        fail "detailed route stopped: $message"
    }
    puts "$::stage_tag: detailed route stopped ($message); rerouting [llength $nets] nets that it names"
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    if {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
        fail "detailed route stopped again: $message"
    }
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

proc extract {} {
    global stem
    # Cut resistances as sign-off sets them, since the rules hold none
    source $::env(EXTRACT_RC_FILE)
    foreach {cut ohms} $kit_cut_resistance {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # Each corner reads the SPEF back, as in the stage report, since the
    # extraction alone annotated the fast corner wrongly.
    set spef $::env(RESULTS_DIR)/[file tail $stem].spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Shift mode times scan_en from the mean clock arrival with a minimum
# delay of 0, as the repair at global route does.
proc shift_mode {on} {
    global scan_reference
    set port [get_ports scan_en]
    if {$on} {
        unset_case_analysis $port
        set_input_delay {*}$scan_reference -min 0 $port
        set_input_delay {*}$scan_reference -max 0 $port
    } else {
        set_case_analysis 0 $port
    }
}

proc measure {} {
    set figures [dict create \
        setup_wns [worst_slack -max -corner slow] \
        setup_tns [total_negative_slack -max -corner slow] \
        hold_wns  [worst_slack -min -corner fast]]
    shift_mode 1
    dict set figures shift_wns [worst_slack -min -corner fast]
    shift_mode 0
    return $figures
}

proc violations {figures} {
    set found {}
    if {[dict get $figures setup_wns] < 0} {
        lappend found setup
    }
    if {[dict get $figures hold_wns] < 0} {
        lappend found hold
    }
    if {[dict get $figures shift_wns] < 0} {
        lappend found shift
    }
    return $found
}

# Cell, place and nets of every instance
proc instance_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            {*}[lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]]
    }
    return $states
}

# Repair at both corners, then the wires of every net on a new, moved,
# resized or reconnected cell are routed again.
proc repair {kinds} {
    global block
    set before [instance_states]
    global_route -start_incremental
    if {"setup" in $kinds} {
        repair_timing_helper -setup
    }
    if {"hold" in $kinds} {
        repair_timing_helper -hold
    }
    if {"shift" in $kinds} {
        shift_mode 1
        repair_timing_helper -hold
        shift_mode 0
    }
    detailed_placement

    set touched {}
    set added 0
    dict for {name state} [instance_states] {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] eq $state} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            if {[routable [$iterm getNet]]} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    destroy_wires [dict values $touched]
    global_route -end_incremental
    route_detail
    list $added [dict size $touched]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc slack_text {value} {
    format %+.1f $value
}

proc write_report {path rows notes} {
    set channel [open $path w]
    puts $channel "ECO on the routed database $::env(ECO_INPUT)"
    puts $channel ""
    puts $channel [format "%-36s %10s %10s" Figure Before After]
    foreach row $rows {
        puts $channel [format "%-36s %10s %10s" {*}$row]
    }
    puts $channel ""
    foreach note $notes {
        puts $channel $note
    }
    close $channel
}

proc type_counts {markers} {
    set counts {}
    foreach marker $markers {
        dict incr counts "[dict get $marker type] ([dict get $marker layer])"
    }
    return $counts
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Signal nets on the cells of these nets, clock nets left out
proc neighbours {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            foreach other [[$iterm getInst] getITerms] {
                set neighbour [$other getNet]
                if {[routable $neighbour] && [$neighbour getSigType] ne "CLOCK"} {
                    lappend found $neighbour
                }
            }
        }
    }
    return $found
}

# A marker that one round leaves is given more room in the next, with the
# wires of its nets' neighbours destroyed too.
proc marker_rounds {} {
    global real artefacts check rounds rounds_used
    set first [expr {$rounds_used + 1}]
    while {[llength $real] && $rounds_used < $rounds} {
        incr rounds_used
        set nets {}
        foreach marker $real {
            lappend nets {*}[marker_nets $marker]
        }
        if {$rounds_used > $first} {
            lappend nets {*}[neighbours $nets]
        }
        set nets [lsort -unique $nets]
        puts "$::stage_tag: round $rounds_used, rerouting [llength $nets] nets"
        reroute $nets
        lassign [classify [check_markers [incr check]]] artefacts real
        puts "$::stage_tag: round $rounds_used left [llength $real] real router markers"
    }
}
