# ---------------------------------------------------------------------------
# clock_report.tcl : skew and insertion delay by clock and corner
# ---------------------------------------------------------------------------

# Runs in the flow's environment with one corner loaded (CORNERS=slow or
# fast), so that each arrival is that corner's own. Any missing input, a
# clock without registers or an SRAM clock pin off the tree ends the run
# with exit status 1.

proc fail {text} {
    puts stderr "clock_report: FAIL $text"
    exit 1
}

foreach name {CLOCK_REPORT_DB CLOCK_REPORT_SDC CLOCK_REPORT_PARASITICS CLOCK_REPORT_TABLE CORNERS RESULTS_DIR SCRIPTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[llength $::env(CORNERS)] != 1} {
    fail "one corner at a time, not '$::env(CORNERS)'"
}
set database $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_DB)
foreach path [list $database $::env(CLOCK_REPORT_SDC)] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}

# The block's own constraints, read with the tree built. The stage's
# written SDC names the slow library in set_driving_cell, which a session
# with the fast corner alone cannot read.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
if {[catch {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $database
    read_sdc $::env(CLOCK_REPORT_SDC)
    source $::env(LAYER_PARASITICS_FILE)
} message]} {
    fail "design does not load: $message"
}
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
switch $::env(CLOCK_REPORT_PARASITICS) {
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
        set spef $::env(RESULTS_DIR)/[file rootname [file tail $::env(CLOCK_REPORT_DB)]].report.spef
        write_spef $spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
    default { fail "parasitics '$::env(CLOCK_REPORT_PARASITICS)' unknown" }
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Late arrival of the rising edge at the corner, derate included
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set rows {}
set table [open $::env(CLOCK_REPORT_TABLE) w]
set header [format "%-6s %-6s %-34s %7s %9s %9s %9s %9s" clock corner sinks count "min ps" "mean ps" "max ps" "skew ps"]
puts $table $header
puts $header

foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {[string match fakeram* [get_name $cell]]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        fail "clock $name has no registers"
    }

    set values {}
    foreach pin $registers {
        set value [arrival $pin]
        if {$value eq ""} {
            fail "register pin [get_full_name $pin] has no arrival of $name"
        }
        lappend values $value
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set line [format "%-6s %-6s %-34s %7d %9.1f %9.1f %9.1f %9.1f" $name $corner registers [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $table $line
    puts $line

    # Each SRAM against the register mean; skew is its offset from it.
    foreach pin $macros {
        set value [arrival $pin]
        if {$value eq ""} {
            fail "SRAM pin [get_full_name $pin] is not on the $name tree"
        }
        set line [format "%-6s %-6s %-34s %7d %9s %9.1f %9s %9.1f" $name $corner [get_full_name $pin] 1 "" $value "" [expr {$value - $mean}]]
        puts $table $line
        puts $line
    }
}

# Every SRAM clock pin must be on a tree.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "SRAM [$inst getName] has no clock net"
    }
    if {[llength [get_property [sta::db_to_sta_pin $iterm] clocks]] == 0} {
        fail "SRAM [$inst getName] has no clock"
    }
}

# ---------------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------------

# Each SRAM's own gate, found back from the macro pin through the pin
# buffer, with its clock arrival and the enable's setup (slow corner) or
# hold (fast corner) slack and startpoint.
proc net_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

set check [expr {$corner eq "fast" ? "min" : "max"}]
set header [format "%-6s %-6s %-28s %-40s %9s %9s  %s" gate corner sram "clock gate" "clock ps" "$check ps" startpoint]
puts $table $header
puts $header
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set gate ""
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver [net_driver $iterm]
        if {$driver eq ""} {
            break
        }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set gate $driver
            break
        }
        if {![string match BUF* $cell]} {
            break
        }
        set iterm [$driver findITerm A]
    }
    if {$gate eq ""} {
        fail "SRAM [$inst getName] has no clock gate of its own"
    }
    set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
    set clock_arrival [arrival $clock_pin]
    if {$clock_arrival eq ""} {
        fail "clock gate [$gate getName] of SRAM [$inst getName] is not on a tree"
    }
    set path [find_timing_paths -to [sta::db_to_sta_pin [$gate findITerm ENA]] -path_delay $check]
    if {[llength $path] == 0} {
        fail "enable of clock gate [$gate getName] is not timed"
    }
    set path [lindex $path 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set line [format "%-6s %-6s %-28s %-40s %9.1f %9.1f  %s" gate $corner [$inst getName] [$gate getName] \
                  $clock_arrival $slack $start]
    puts $table $line
    puts $line
}

close $table
