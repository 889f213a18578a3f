# ---------------------------------------------------------------------------
# recovery.tcl : downsizing on the routed database
# ---------------------------------------------------------------------------

proc fail {text} {
    puts stderr "recovery: FAIL $text"
    exit 1
}

foreach name {RECOVERY_INPUT RECOVERY_OUTPUT RECOVERY_REPORT RECOVERY_SLACK RECOVERY_LOSS BLOCK_SDC CORNERS
              RCX_RULES LAYER_PARASITICS_FILE RESULTS_DIR SCRIPTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set input $::env(RESULTS_DIR)/$::env(RECOVERY_INPUT)
foreach path [list $input $::env(BLOCK_SDC) $::env(RCX_RULES)] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}
foreach corner {slow fast} {
    if {$corner ni $::env(CORNERS)} {
        fail "corner $corner is not loaded (CORNERS '$::env(CORNERS)')"
    }
}
foreach name {RECOVERY_SLACK RECOVERY_LOSS} {
    if {![string is double -strict $::env($name)] || $::env($name) < 0} {
        fail "$name '$::env($name)' is not a slack in ps"
    }
}
set floor_slack $::env(RECOVERY_SLACK)
set allowed_loss $::env(RECOVERY_LOSS)
set rounds 3

source $::env(SCRIPTS_DIR)/load.tcl
if {[catch {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $input
    source $::env(LAYER_PARASITICS_FILE)
} message]} {
    fail "design does not load: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set stem  [file rootname $::env(RECOVERY_REPORT)]

# Markers, rerouting and timing
set stage_tag recovery
source [file join [file dirname [info script]] routed.tcl]

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------

set check 0
lassign [classify [check_markers $check]] artefacts real
if {[llength $real]} {
    fail "[llength $real] real router markers on the input; the ECO must leave none"
}

extract
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set scan_reference [at_mean_arrival clk]
set timing_before [measure]
if {[llength [violations $timing_before]]} {
    fail "the input violates [join [violations $timing_before] {, }]; the ECO must leave no violation"
}

proc cell_area {} {
    global block
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    expr {double($area) / $dbu / $dbu}
}

proc endpoint_slacks {} {
    set slacks {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

# Slew and capacitance violations, with the case analysis on scan_en
# lifted so that its buffer tree is judged as in shift
proc electrical_violations {} {
    shift_mode 1
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    shift_mode 0
    regexp -all {VIOLATED} $report
}

set area_before [cell_area]
set slacks_before [endpoint_slacks]
set electrical_before [electrical_violations]

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------

# Clock network: every buffer, inverter and gate from the clock ports to
# the registers and SRAMs, whose nets are not all typed CLOCK.
set clock_cells {}
set front {}
foreach port {clk fclk} {
    lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] && ![$iterm isClocked] || [dict exists $clock_cells [$inst getName]]} {
                continue
            }
            if {[regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
                dict set clock_cells [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set front $next
}
puts "recovery: [dict size $clock_cells] cells on the clock network left as they are"

# Drive ladders by function and threshold voltage, from the kit's naming
# (BUFx4f_ASAP7_75t_L is BUF, drive x4f, LVT). Cells that the flow may not
# use stay out.
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
set pattern {^(.*?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$}
set ladders {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![regexp $pattern $name - base drive vt]} {
            continue
        }
        set barred 0
        foreach glob $dont_use {
            if {[string match $glob $name]} {
                set barred 1
            }
        }
        if {!$barred && [get_lib_cells -quiet */$name] ne ""} {
            dict lappend ladders $base/$vt [list [expr {[$master getWidth] * [$master getHeight]}] $name]
        }
    }
}

# Combinational cells whose every path keeps RECOVERY_SLACK at SS, one
# drive smaller. Registers, clock gates, delay cells, ties and port buffers
# keep their size.
set swaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $clock_cells [$inst getName]]} {
        continue
    }
    if {![regexp $pattern [$master getName] - base drive vt] || [regexp {^(SDF|DFF|ICG|HB|TIE|TAP|DECAP|FILL)} $base]} {
        continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]]
    if {$pin eq ""} {
        continue
    }
    # Cells without a timed path, such as the scan enable's buffers under
    # the functional case analysis, keep their size: their slew is not
    # judged here, and downsized they broke the slew limit at the scan
    # enable pins in shift (run 43).
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $slack < $floor_slack} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set smaller ""
    foreach entry [lsort -real -index 0 -decreasing [dict get $ladders $base/$vt]] {
        if {[lindex $entry 0] < $area} {
            set smaller [lindex $entry 1]
            break
        }
    }
    if {$smaller ne ""} {
        dict set swaps [$inst getName] [list [$master getName] $smaller]
    }
}
puts "recovery: [dict size $swaps] cells can be one drive smaller with $floor_slack ps of slack at SS"

# ---------------------------------------------------------------------------
# Downsizing
# ---------------------------------------------------------------------------

proc set_masters {names column} {
    global block db swaps
    foreach name $names {
        [$block findInst $name] swapMaster [$db findMaster [lindex [dict get $swaps $name] $column]]
    }
}

# Endpoints that lost more than RECOVERY_LOSS
proc losses {} {
    global slacks_before allowed_loss
    set found {}
    dict for {name slack} [endpoint_slacks] {
        if {![dict exists $slacks_before $name]} {
            continue
        }
        set before [dict get $slacks_before $name]
        if {$before - $slack > $allowed_loss} {
            lappend found $name
        }
    }
    return $found
}

# Resized cells on the worst path to an endpoint or, with wide set, on
# every net of that path's cells, since a side input's slew and a load's
# pin capacitance count too
proc path_cells {endpoint wide} {
    global swaps block
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports $endpoint]
    }
    # An endpoint without a timed path (a broken loop's pin) stands for its
    # own cell.
    set names [list [get_full_name $pin]]
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set names [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    }
    set cells {}
    foreach name $names {
        set iterm [$block findITerm [string map {\\ {}} $name]]
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [[$iterm getInst] getName]
        if {$wide} {
            lappend cells {*}[neighbour_cells $inst]
        } elseif {[dict exists $swaps $inst]} {
            lappend cells $inst
        }
    }
    lsort -unique $cells
}

# Resized cells on any net of a cell, the cell included
proc neighbour_cells {name} {
    global swaps block
    set inst [$block findInst [string map {\\ {}} $name]]
    set cells {}
    if {$inst ne "NULL"} {
        foreach pin_of_cell [$inst getITerms] {
            if {[$pin_of_cell getNet] eq "NULL" || [[$pin_of_cell getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [[$pin_of_cell getNet] getITerms] {
                if {[dict exists $swaps [[$other getInst] getName]]} {
                    lappend cells [[$other getInst] getName]
                }
            }
        }
    }
    lsort -unique $cells
}

# Swaps are judged on the extracted wires, which the pins' small moves
# hardly change, and made again once the router follows the changes.
set_masters [dict keys $swaps] 1

# Cells on the worst path of each endpoint that lost too much go back to
# their size, until none is left.
set kept [dict keys $swaps]
set restored 0
for {set pass 1} {$pass <= 20} {incr pass} {
    set lost [losses]
    puts "recovery: pass $pass, [llength $lost] endpoints lose more than $allowed_loss ps"
    if {![llength $lost]} {
        break
    }
    # Slew reaches further than a path's own cells: failing those, the
    # resized cells next to the path, and then those in the input cone.
    set back {}
    foreach endpoint $lost {
        set cells [lmap name [path_cells $endpoint 0] {expr {$name in $kept ? $name : [continue]}}]
        if {![llength $cells]} {
            set cells [lmap name [path_cells $endpoint 1] {expr {$name in $kept ? $name : [continue]}}]
        }
        if {![llength $cells]} {
            set pin [get_pins -quiet $endpoint]
            if {$pin eq ""} {
                set pin [get_ports $endpoint]
            }
            foreach cell [get_fanin -to $pin -flat -only_cells] {
                lappend cells {*}[neighbour_cells [get_full_name $cell]]
            }
            set cells [lmap name $cells {expr {$name in $kept ? $name : [continue]}}]
        }
        lappend back {*}$cells
    }
    set back [lsort -unique $back]
    if {![llength $back]} {
        fail "endpoints lose slack through no resized cell: [lrange $lost 0 4]"
    }
    set_masters $back 0
    set kept [lmap name $kept {expr {$name in $back ? [continue] : $name}}]
    incr restored [llength $back]
}
if {[llength [losses]]} {
    fail "endpoints still lose more than $allowed_loss ps after 20 passes"
}

# Downsized cells on a net that breaks a slew or capacitance limit go back
# to their size. Stopping instead ended Gadulka-CSE-R's first layout (20
# limits broke, run 80) and the L's run 102 (2 limits).
proc electrical_cells {} {
    global kept block
    shift_mode 1
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    shift_mode 0
    set cells {}
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
            continue
        }
        set iterm [$block findITerm [string map {\\ {}} $name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set cell [[$other getInst] getName]
            if {$cell in $kept} {
                lappend cells $cell
            }
        }
    }
    lsort -unique $cells
}

set back [electrical_cells]
if {[llength $back]} {
    set_masters $back 0
    set kept [lmap name $kept {expr {$name in $back ? [continue] : $name}}]
    incr restored [llength $back]
    puts "recovery: [llength $back] cells restored on nets over a slew or capacitance limit"
}
puts "recovery: [llength $kept] cells downsized, $restored restored"

# The swapped cells' pins moved, so their nets are routed again.
set_masters $kept 0
global_route -start_incremental
set_masters $kept 1
set touched {}
foreach name $kept {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[routable [$iterm getNet]]} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
destroy_wires [dict values $touched]
global_route -end_incremental
route_detail
lassign [classify [check_markers [incr check]]] artefacts real
set rounds_used 0
marker_rounds

# ---------------------------------------------------------------------------
# After
# ---------------------------------------------------------------------------

extract
set timing [measure]
set repaired [violations $timing]
set cells_added 0
if {[llength $repaired]} {
    puts "recovery: timing repair of [join $repaired {, }]"
    lassign [repair $repaired] cells_added touched_again
    lassign [classify [check_markers [incr check]]] artefacts real
    marker_rounds
    extract
    set timing [measure]
}
if {[llength $real]} {
    set lines [lmap marker $real {string cat "  " [marker_text $marker]}]
    fail "[llength $real] real router markers left after $rounds_used rounds:\n[join $lines \n]"
}
if {[llength [violations $timing]]} {
    fail "violations after recovery and repair: [join [violations $timing] {, }]"
}
# Limits that broke on the new wires: those nets' downsized cells go back
# and are routed again, for up to three rounds.
set electrical_after [electrical_violations]
for {set round 1} {$round <= 3 && $electrical_after > $electrical_before} {incr round} {
    set back [electrical_cells]
    if {![llength $back]} {
        break
    }
    puts "recovery: round $round, $electrical_after slew and capacitance violations, [llength $back] cells restored"
    global_route -start_incremental
    set_masters $back 0
    set kept [lmap name $kept {expr {$name in $back ? [continue] : $name}}]
    incr restored [llength $back]
    set touched {}
    foreach name $back {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[routable [$iterm getNet]]} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    destroy_wires [dict values $touched]
    global_route -end_incremental
    route_detail
    lassign [classify [check_markers [incr check]]] artefacts real
    marker_rounds
    extract
    set timing [measure]
    set electrical_after [electrical_violations]
}
if {[llength $real]} {
    set lines [lmap marker $real {string cat "  " [marker_text $marker]}]
    fail "[llength $real] real router markers left after the restoring rounds:\n[join $lines \n]"
}
if {[llength [violations $timing]]} {
    fail "violations after the restoring rounds: [join [violations $timing] {, }]"
}
if {$electrical_after > $electrical_before} {
    fail "slew and capacitance violations rose from $electrical_before to $electrical_after"
}
write_db $::env(RECOVERY_OUTPUT)

set area_after [cell_area]
set rows [list \
    [list "Cell area (um2)" [format %.1f $area_before] [format %.1f $area_after]] \
    [list "Setup WNS at SS (ps)" [slack_text [dict get $timing_before setup_wns]] [slack_text [dict get $timing setup_wns]]] \
    [list "Hold WNS at FF, functional (ps)" [slack_text [dict get $timing_before hold_wns]] \
        [slack_text [dict get $timing hold_wns]]] \
    [list "Hold WNS at FF, shift (ps)" [slack_text [dict get $timing_before shift_wns]] \
        [slack_text [dict get $timing shift_wns]]] \
    [list "Slew and capacitance violations" $electrical_before $electrical_after] \
    [list "Cells downsized" - [llength $kept]] \
    [list "Cells restored" - $restored] \
    [list "Cells added by repair" - $cells_added] \
    [list "Nets rerouted" - [dict size $rerouted]]]
set notes [list "Downsized where every path through the cell kept $floor_slack ps at SS and no endpoint lost more than $allowed_loss ps" \
                "Routing rounds for markers: $rounds_used of at most $rounds" \
                "Result: pass"]
set channel [open $::env(RECOVERY_REPORT) w]
puts $channel "Power recovery on the routed database $::env(RECOVERY_INPUT)"
puts $channel ""
puts $channel [format "%-36s %10s %10s" Figure Before After]
foreach row $rows {
    puts $channel [format "%-36s %10s %10s" {*}$row]
}
puts $channel ""
puts $channel [join $notes \n]
close $channel
puts "recovery: done, [llength $kept] cells downsized, area [format %.1f $area_before] to [format %.1f $area_after] um2"
