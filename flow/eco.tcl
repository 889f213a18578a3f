# ---------------------------------------------------------------------------
# eco.tcl : router marker and timing repair on the routed database
# ---------------------------------------------------------------------------

proc fail {text} {
    puts stderr "eco: FAIL $text"
    exit 1
}

foreach name {ECO_INPUT ECO_OUTPUT ECO_REPORT BLOCK_SDC CORNERS RCX_RULES LAYER_PARASITICS_FILE
              RESULTS_DIR SCRIPTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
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
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
if {![string is integer -strict $rounds] || $rounds < 0} {
    fail "ECO_ROUNDS '$rounds' is not a count"
}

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

# Checks, router report and parasitics are named after the report.
set stem [file rootname $::env(ECO_REPORT)]

# Markers, rerouting and timing
set stage_tag eco
source [file join [file dirname [info script]] routed.tcl]

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------

set check 0
lassign [classify [check_markers $check]] artefacts_before real_before
set real $real_before
set artefacts $artefacts_before
puts "eco: [llength $real] real router markers, $artefacts at the notch"
foreach marker $real {
    puts "eco:   [marker_text $marker]"
}

# Extraction keeps no parasitics of a layout with a short, so the markers
# are rerouted before timing is first measured. A short between eg_data[21]
# and its neighbour at the die edge stopped the stage there (run 99).
set rounds_used 0
set changed 0
marker_rounds
if {$rounds_used > 0} {
    set changed 1
}

# Budgets follow the mean clock arrival with the tree built, so the
# constraints are read once the extracted wires are in.
extract
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set scan_reference [at_mean_arrival clk]
set timing_before [measure]
set timing $timing_before

# The rerouted nets time a little apart from the repair's estimate (an
# output at -0.1 ps after the repair read -1.6 ps once extracted), so the
# repair aims at a small setup margin and runs again on the new extraction
# while a violation is left.
set timing_rounds [expr {[info exists ::env(ECO_TIMING_ROUNDS)] ? $::env(ECO_TIMING_ROUNDS) : 2}]
set setup_margin  [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3}]
set repaired [violations $timing]
set kinds $repaired
set cells_added 0
set timing_round 0
while {[llength $kinds] && $timing_round < $timing_rounds} {
    incr timing_round
    puts "eco: timing repair $timing_round of [join $kinds {, }]"
    set stage_margin $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) $setup_margin
    lassign [repair $kinds] added touched
    set ::env(SETUP_SLACK_MARGIN) $stage_margin
    incr cells_added $added
    puts "eco: timing repair $timing_round added $added cells and rerouted $touched nets"
    set changed 1
    lassign [classify [check_markers [incr check]]] artefacts real
    marker_rounds
    extract
    set timing [measure]
    set kinds [violations $timing]
}

if {[llength $real] == 0} {
    write_db $::env(ECO_OUTPUT)
}

# ---------------------------------------------------------------------------
# After
# ---------------------------------------------------------------------------

set counts_before [type_counts $real_before]
set counts_after  [type_counts $real]
set rows [list [list "Real router markers" [llength $real_before] [llength $real]]]
foreach type [lsort [dict keys [dict merge $counts_before $counts_after]]] {
    set before [expr {[dict exists $counts_before $type] ? [dict get $counts_before $type] : 0}]
    set after  [expr {[dict exists $counts_after $type] ? [dict get $counts_after $type] : 0}]
    lappend rows [list "  $type" $before $after]
}
lappend rows [list "Notch artefacts" $artefacts_before $artefacts]
lappend rows [list "Setup WNS at SS (ps)" [slack_text [dict get $timing_before setup_wns]] \
                  [slack_text [dict get $timing setup_wns]]]
lappend rows [list "Setup TNS at SS (ps)" [format %.1f [dict get $timing_before setup_tns]] \
                  [format %.1f [dict get $timing setup_tns]]]
lappend rows [list "Hold WNS at FF, functional (ps)" [slack_text [dict get $timing_before hold_wns]] \
                  [slack_text [dict get $timing hold_wns]]]
lappend rows [list "Hold WNS at FF, shift (ps)" [slack_text [dict get $timing_before shift_wns]] \
                  [slack_text [dict get $timing shift_wns]]]
lappend rows [list "Nets rerouted" - [dict size $rerouted]]
lappend rows [list "Cells added" - $cells_added]

set notes [list "Routing rounds: $rounds_used of at most $rounds" \
               "Timing rounds: $timing_round of at most $timing_rounds, setup margin $setup_margin ps"]
if {[llength $repaired]} {
    set left [violations $timing]
    lappend notes "Timing: repaired for [join $repaired {, }], violated after repair: [expr {[llength $left] ? [join $left {, }] : "none"}]"
} else {
    lappend notes "Timing: no setup violation at SS and no hold violation at FF, left as routed"
}
if {!$changed} {
    lappend notes "The output is the routed database unchanged."
}
if {[llength $real]} {
    lappend notes "Result: FAIL, real router markers left:"
    foreach marker $real {
        lappend notes "  [marker_text $marker]"
    }
} else {
    lappend notes "Result: pass"
}
write_report $::env(ECO_REPORT) $rows $notes

if {[llength $real]} {
    set lines [lmap marker $real {string cat "  " [marker_text $marker]}]
    fail "[llength $real] real router markers left after $rounds_used rounds:\n[join $lines \n]"
}
puts "eco: done, [dict size $rerouted] nets rerouted, $cells_added cells added"
