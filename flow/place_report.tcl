# ---------------------------------------------------------------------------
# place_report.tcl : placed timing, utilization, congestion and DEF
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(REPORTS_DIR)/3_place_summary.txt w]

proc note {out text} {
    puts $text
    puts $out $text
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# Ideal clocks: the tree is not built yet. The constraints carry the OCV
# derates and the uncertainty.
estimate_parasitics -placement

foreach {label command} {
    "setup wns" {report_worst_slack -max -digits 1}
    "setup tns" {report_tns -max -digits 1}
    "hold wns"  {report_worst_slack -min -digits 1}
} {
    with_output_to_variable text $command
    note $out "$label: [string trim $text]"
}

with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
}
puts $out $paths
# Worst setup slack of each unit, by the first level of the hierarchy
with_output_to_variable endpoints {
    report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -format end
}
set worst_by_unit {}
foreach line [split $endpoints "\n"] {
    if {[regexp {^\s*(\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
        set unit outputs
    } elseif {[regexp {^\s*(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
        set unit [lindex [split [string map {\\ ""} $endpoint] ./\[] 0]
    }
    if {[info exists unit]} {
        if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit]} {
            dict set worst_by_unit $unit $slack
        }
        unset unit
    }
}
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst_by_unit] {
    note $out [format "unit: %-12s worst setup slack %7.1f ps" $unit $slack]
}

with_output_to_variable worst {
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
}
puts $out $worst

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set width   [[odb::dbDoubleProperty_find $block outline_width]  getValue]
set height  [[odb::dbDoubleProperty_find $block outline_height] getValue]
set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
set l_area  [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

set cells  0.0
set macros 0.0
set slvt   0
set count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cells [expr {$cells + $area}]
        incr count
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
note $out "area: L [format %.1f $l_area] um2, cells [format %.1f $cells] um2 ($count), macros [format %.1f $macros] um2"
note $out "area: utilization over the L [format %.2f [expr {100 * ($cells + $macros) / $l_area}]] %"
note $out "area: SLVT [format %.1f [expr {100.0 * $slvt / $count}]] % of cells"

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------

# A global route for its congestion figures only; nothing is saved.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

close $out

write_def $::env(PLACED_DEF)
