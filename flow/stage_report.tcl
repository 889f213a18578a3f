# ---------------------------------------------------------------------------
# stage_report.tcl : timing, area, routing and run figures of a stage
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(STAGE_SUMMARY) w]

proc note {out text} {
    puts $text
    puts $out $text
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

switch $::env(STAGE_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing {
        source $::env(GLOBAL_ROUTE_RC_FILE)
        estimate_parasitics -global_routing
    }
    extract {
        # Cut resistances as sign-off sets them, since the rules hold none
        source $::env(EXTRACT_RC_FILE)
        foreach {cut ohms} $kit_cut_resistance {
            [[ord::get_db_tech] findLayer $cut] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)

        # Extraction annotated the fast corner wrongly here (hold 28 ps
        # worse than the flow's final report), so the SPEF is read back
        # for each corner, as sign-off reads it.
        set spef $::env(RESULTS_DIR)/[file rootname [file tail $::env(STAGE_DB)]].report.spef
        write_spef $spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
    default { error "stage_report: parasitics '$::env(STAGE_PARASITICS)' unknown" }
}

# Worst slack of a corner over all path groups
proc worst_slack {corner delay} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Total negative slack is taken over both corners, where setup binds at SS.
with_output_to_variable tns {report_tns -max -digits 1}
note $out [format "setup wns ss: %.1f ps" [worst_slack slow max]]
note $out "setup tns ss: [string trim $tns]"
note $out [format "hold wns ff: %.1f ps" [worst_slack fast min]]
note $out [format "hold wns ss: %.1f ps" [worst_slack slow min]]

with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
    report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -corner fast -group_path_count 2 -fields {fanout cap slew} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $out $paths

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set width   [[odb::dbDoubleProperty_find $block outline_width]  getValue]
set height  [[odb::dbDoubleProperty_find $block outline_height] getValue]
set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
set l_area  [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

# Taps, fillers and decaps are no logic and do not count.
set cells  0.0
set macros 0.0
set slvt   0
set count  0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set cells [expr {$cells + $area}]
        incr count
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[regexp {^(BUF|HB)} $name]} {
            incr buffers
        }
    }
}
note $out "area: cells [format %.1f $cells] um2 ($count, $buffers buffers), macros [format %.1f $macros] um2"
note $out "area: utilization over the L [format %.2f [expr {100 * ($cells + $macros) / $l_area}]] %"
note $out "area: SLVT [format %.1f [expr {100.0 * $slvt / $count}]] % of cells ($slvt)"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Overflow is the total of the router's last congestion table in its log.
if {[info exists ::env(STAGE_ROUTER_LOG)] && $::env(STAGE_ROUTER_LOG) ne ""} {
    if {![file exists $::env(STAGE_ROUTER_LOG)]} {
        error "stage_report: no router log $::env(STAGE_ROUTER_LOG)"
    }
    set channel [open $::env(STAGE_ROUTER_LOG)]
    set tables [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) / +(\d+) / +(\d+)} [read $channel]]
    close $channel
    if {[llength $tables] == 0} {
        error "stage_report: no congestion table in $::env(STAGE_ROUTER_LOG)"
    }
    lassign [lrange $tables end-3 end] - horizontal vertical overflow
    note $out "route: overflow $overflow (largest $horizontal horizontal, $vertical vertical)"
}

if {[info exists ::env(STAGE_DRC)] && $::env(STAGE_DRC) ne ""} {
    if {![file exists $::env(STAGE_DRC)]} {
        error "stage_report: no router report $::env(STAGE_DRC)"
    }
    set channel [open $::env(STAGE_DRC)]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    note $out "route: $violations router violations"
}

# ---------------------------------------------------------------------------
# Run time and memory
# ---------------------------------------------------------------------------

set seconds 0.0
set memory  0
foreach log $::env(STAGE_LOGS) {
    if {![file exists $log]} {
        error "stage_report: no log $log"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach {- clock kilobytes} [regexp -all -inline {Elapsed time: ([0-9:.]+)\[h:\]min:sec\..*?Peak memory: (\d+)KB} $text] {
        set total 0.0
        foreach part [split $clock :] {
            set total [expr {$total * 60 + [scan $part %f]}]
        }
        set seconds [expr {$seconds + $total}]
        set memory  [expr {max($memory, $kilobytes)}]
    }
}
note $out "run: [format %.0f $seconds] s, peak memory [format %.1f [expr {$memory / 1048576.0}]] GB"

close $out
