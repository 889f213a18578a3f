# ---------------------------------------------------------------------------
# margins.tcl : setup and hold margins by flow stage
# ---------------------------------------------------------------------------
#
# tclsh margins.tcl OUT_DIR [CALIBRATION]
#
# A stage's margin is the slack that fewer than 2% of endpoints lose
# between that stage and sign-off. The values below are the first ones,
# for a block without a routed layout.

lassign $argv out calibration

# ---------------------------------------------------------------------------
# First values
# ---------------------------------------------------------------------------

set setup_margins {
    place  50  "Placement times ideal clocks. The tree then brings skew (about 30 ps\
                for a BUFx12 tree on M5 at 50,000 cells), the 5% derate on the\
                unshared part of a 300 ps tree (about 15 ps), and hold buffers that\
                land on setup paths (about 5 ps), 5% of a 1 GHz period in all. On the\
                routed block the endpoints that lose most are SRAM write data and\
                register inputs of wide slack, which take the 50 ps of hold that the\
                SRAM inputs need and the delay cells of scan paths; few of them lie\
                among the worst 1,000 endpoints at sign-off."
    cts    25  "After the tree the clock is real. What remains is estimated against\
                routed wire: detours on long nets, coupling and the moves of\
                detailed placement around hold buffers, about 2.5% of a 1 GHz period.\
                Hold cells added after global route fall on paths that this stage\
                has timed; on a block whose tree stage repaired hold on placement\
                estimates alone, they made 736 of the 768 endpoints beyond a 40 ps\
                margin, so hold is best repaired here on a global route."
    grt    15  "Global route already has the wires; extraction differs from its\
                estimate by the correlation target, 15 ps on 90% of the worst\
                endpoints. Routed ASAP7 blocks came out 20 to 45 ps better than at\
                global route, so this is expected to fall."
}

set hold_margins {
    cts    10  "Hold is repaired at FF once the tree is built, on a global route of\
                its database. The stage cannot see routed wire, coupling or the\
                moves of later detailed placement, which shift short paths by a few\
                picoseconds. The first value is the flow's hold margin, 1% of a 1 GHz\
                period, which no measurement had set."
    grt    10  "Global route already has the wires. What remains is extraction\
                against its estimate and the last detailed placement. The first\
                value is that of the tree stage."
}

# ---------------------------------------------------------------------------
# Calibration table
# ---------------------------------------------------------------------------

# Setup rows are 'stage', hold rows 'hold', both as slack_compare.py of the
# measurement writes them.
set measured [dict create stage {} hold {}]
set measured_source "source not given"
if {$calibration ne ""} {
    set channel [open $calibration]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {[catch {llength $line}] || [lindex $line 0] ni {source stage hold}} {
            error "margins.tcl: $calibration:$number: unparsed line: $line"
        }
        if {[lindex $line 0] eq "source"} {
            set measured_source [lindex $line 1]
            continue
        }
        set fields [lrange $line 2 end]
        if {[llength $fields] % 2 != 0} {
            error "margins.tcl: $calibration:$number: unpaired values: $line"
        }
        foreach key {margin_ps endpoints share_pct loss_p50_ps loss_p98_ps loss_max_ps} {
            if {![dict exists $fields $key]} {
                error "margins.tcl: $calibration:$number: no $key: $line"
            }
        }
        # Rows without a mode come from tables that timed func alone.
        set mode [expr {[dict exists $fields mode] ? [dict get $fields mode] : "func"}]
        if {[dict exists $measured [lindex $line 0] [lindex $line 1] $mode]} {
            error "margins.tcl: $calibration:$number: a second [lindex $line 0] row of stage [lindex $line 1] in $mode"
        }
        dict set measured [lindex $line 0] [lindex $line 1] $mode $fields
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Calibration rule
# ---------------------------------------------------------------------------

# A measured stage whose margin lost more than the limit's share of
# endpoints is raised to the 98th percentile of its loss with a guard,
# rounded up to the step. A margin that held comes down to that value only
# where it lies at least the band below the margin in force. The guard
# covers the shift of the distribution that a changed margin brings: for
# setup a tenth (at the 98th percentile plus 1 ps the next layout missed by
# 0.45 and 0.11 points), for hold 2 ps, since lowering the hold margins
# from 6 and 4 to 3 ps moved their 98th percentiles from 2.1 and 2.3 to 4.3
# and 4.5 ps (runs 39 and 41). The band keeps a layout's own scatter from
# moving the set-up that built it: two layouts of one netlist and set-up
# (runs 44 and 48) gave the rule's values 35 and 25 ps for the tree's setup
# and 6 and 4 ps for global-route hold, under margins of 35 and 7 ps in
# force, so a table measured on a layout gives back the margins that built
# it unless they are clearly too high or too low. Setup steps by 5 ps with
# a band of 15 ps. Hold steps by 1 ps with a band of 4 ps,
# because its margin is a few ps and each picosecond of it costs delay
# cells on every short path. A margin never goes below zero.
proc calibrate {first measured kind source} {
    set rules {stage {5 15 tenth} hold {1 4 2}}
    lassign [dict get $rules $kind] step band guard
    set calibrated {}
    set stages {}
    foreach {stage value reason} $first {
        lappend stages $stage
        if {![dict exists $measured $kind $stage]} {
            lappend calibrated $stage $value $reason
            continue
        }

        # Each mode gives its own value, and the stage takes the highest,
        # since one margin repairs the paths of every mode.
        set first_value $value
        set values {}
        dict for {mode fields} [dict get $measured $kind $stage] {
            set p98    [dict get $fields loss_p98_ps]
            set held   [dict get $fields margin_ps]
            set window [expr {[dict exists $fields window_ps] ? " below [dict get $fields window_ps] ps of slack" : ""}]
            set in_mode [expr {[dict exists $fields mode] ? " in $mode" : ""}]
            set reason "$reason Measured$in_mode at $held ps on [dict get $fields endpoints] endpoints$window:\
                        [dict get $fields share_pct]% lost more, loss median [dict get $fields loss_p50_ps] ps,\
                        98th percentile $p98 ps, largest [dict get $fields loss_max_ps] ps ($source)."

            # Counted in hundredths of a ps, since in floating point 10.0 ps and
            # a tenth comes to just over 11 and would round up to 12.
            set tenths [expr {round($p98 * 10)}]
            if {$guard eq "tenth"} {
                set hundredths [expr {$tenths * 11}]
                set guard_text "a tenth"
            } else {
                set hundredths [expr {($tenths + 10 * $guard) * 10}]
                set guard_text "$guard ps"
            }
            set next [expr {max(0, -((-$hundredths) / (100 * $step)) * $step)}]
            if {[dict get $fields share_pct] >= [dict get $fields limit_pct]} {
                set change "raised from $held ps, which [dict get $fields share_pct]% of endpoints lost more than"
            } elseif {$next <= $held - $band} {
                set change "lowered from $held ps, which held"
            } else {
                set next   $held
                set change "kept, since it held and the rule's value lies within $band ps of it"
            }
            set reason "$reason The rule gives $next ps$in_mode ($change, first value $first_value ps):\
                        the 98th percentile with $guard_text added, rounded up to $step ps."
            lappend values $next
        }
        set value [tcl::mathfunc::max {*}$values]
        if {[llength $values] > 1} {
            set reason "$reason Set to $value ps, the highest of the modes."
        } else {
            set reason "$reason Set to $value ps."
        }
        lappend calibrated $stage $value $reason
    }
    foreach stage [dict keys [dict get $measured $kind]] {
        if {$stage ni $stages} {
            error "margins.tcl: calibration has a $kind row for stage $stage, which has no margin"
        }
    }
    return $calibrated
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# $name.tcl, $name.mk and $name.txt, each a line a stage
proc write_margins {out name variable margins} {
    set tcl   [open $out/$name.tcl w]
    set mk    [open $out/$name.mk w]
    set table [open $out/$name.txt w]
    puts $tcl "# Generated by kit/asap7/margins.tcl (ps)"
    puts $mk  "# Generated by kit/asap7/margins.tcl (ps)"
    puts $table [format "# %-6s %5s  %s" stage ps reason]
    foreach {stage value reason} $margins {
        set reason [regsub -all {\s+} $reason " "]
        puts $tcl "set kit_${variable}($stage) $value"
        puts $mk  "KIT_[string toupper $variable]_[string toupper $stage] := $value"
        puts $table [format "%-8s %5d  %s" $stage $value $reason]
    }
    close $tcl
    close $mk
    close $table
}

file mkdir $out
write_margins $out margins setup_margin [calibrate $setup_margins $measured stage $measured_source]
write_margins $out hold_margins hold_margin [calibrate $hold_margins $measured hold $measured_source]
