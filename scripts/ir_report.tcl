# ---------------------------------------------------------------------------
# ir_report.tcl : static drop of each rail fed at the bump sites
# ---------------------------------------------------------------------------

# Runs in the flow's environment on the final database. Each rail is fed
# at the feed points of the power table (power_sources.toml), the SRAMs
# draw the specification's macro power, and the cells draw their power at
# the slow corner with the flow's default activity. A missing input ends
# the run with exit status 1.

proc fail {text} {
    puts stderr "ir_report: FAIL $text"
    exit 1
}

foreach name {IR_REPORT_DB IR_REPORT_SPEF IR_REPORT_SOURCES IR_REPORT_LIMITS IR_REPORT_TABLE RESULTS_DIR SCRIPTS_DIR WC_VOLTAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(RESULTS_DIR)/$::env(IR_REPORT_DB) $::env(IR_REPORT_SPEF) \
                   $::env(IR_REPORT_SOURCES) $::env(IR_REPORT_LIMITS)] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_REPORT_DB) [file rootname $::env(IR_REPORT_DB)].sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(IR_REPORT_SPEF)
}

# ---------------------------------------------------------------------------
# Macro power
# ---------------------------------------------------------------------------

set limits [read_file $::env(IR_REPORT_LIMITS)]
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> table]} {
    fail "no macro_mw in $::env(IR_REPORT_LIMITS)"
}
set macro_mw {}
foreach {- cell milliwatts} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $table] {
    dict set macro_mw $cell $milliwatts
}

set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $macro_mw $cell]} {
        fail "no macro power for $cell"
    }
    set watts [expr {[dict get $macro_mw $cell] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
    set macro_total [expr {$macro_total + $watts}]
}

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# A source file line: x, y, size (um) and volts. Each point is taken as
# 1 um square on its M9 strap.
set sources [read_file $::env(IR_REPORT_SOURCES)]
set supply  $::env(WC_VOLTAGE)
set rows    {}
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {![regexp "sources\\.$net\\s*=\\s*\\\[(.*?)\\n\\\]" $sources -> body]} {
        fail "no sources.$net in $::env(IR_REPORT_SOURCES)"
    }
    set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body]
    if {[llength $points] == 0} {
        fail "sources.$net has no M9 points"
    }
    set file_name $::env(RESULTS_DIR)/ir_sources_$net.csv
    set channel [open $file_name w]
    foreach {- x y} $points {
        puts $channel "$x, $y, 1, $volts"
    }
    close $channel

    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    with_output_to_variable text {
        analyze_power_grid -net $net -corner slow -vsrc $file_name \
            -voltage_file $::env(RESULTS_DIR)/ir_voltage_$net.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $text -> drop] || ![regexp {Total power\s*:\s*(\S+)\s*W} $text -> power]} {
        fail "no drop reported for $net"
    }
    lappend rows [format "%-4s %7d %9.1f %9.1f %9.1f %7.2f" $net [expr {[llength $points] / 3}] \
                      [expr {$power * 1000}] [expr {$macro_total * 1000}] [expr {$drop * 1000}] [expr {100 * $drop / $supply}]]
}

set table [open $::env(IR_REPORT_TABLE) w]
set header [format "%-4s %7s %9s %9s %9s %7s" net points "power mW" "macro mW" "drop mV" "drop %"]
foreach line [concat [list $header] $rows] {
    puts $line
    puts $table $line
}
close $table
