# ---------------------------------------------------------------------------
# margins.tcl : setup margins by flow stage
# ---------------------------------------------------------------------------
#
# tclsh margins.tcl OUT_DIR [CALIBRATION]
#
# A stage's margin is the slack that fewer than 2% of endpoints lose
# between that stage and sign-off. The values below are the first ones.
# A calibration table of a routed block raises each margin above the 98th
# percentile of the loss that it measured.

lassign $argv out calibration

set margins {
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

# Calibration: where the measured share beyond the margin in force reached
# the limit, the measured 98th percentile with a tenth added, rounded up to
# 5 ps, where that is more than the first value. The tenth covers the shift
# of the distribution that a changed margin brings: at the 98th percentile
# plus 1 ps, the next layout missed by 0.45 and 0.11 points. A margin that
# held keeps its value, so that a table measured on a layout built with it
# gives back the same set-up.
set measured {}
set measured_source "source not given"
if {$calibration ne ""} {
    set channel [open $calibration]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {[lindex $line 0] eq "source"} {
            set measured_source [lindex $line 1]
            continue
        }
        set fields [lrange $line 2 end]
        if {[lindex $line 0] ne "stage" || ![dict exists $fields loss_p98_ps]} {
            error "margins.tcl: $calibration:$number: unparsed line: $line"
        }
        foreach key {margin_ps share_pct limit_pct} {
            if {![dict exists $fields $key]} {
                error "margins.tcl: $calibration:$number: no $key: $line"
            }
        }
        dict set measured [lindex $line 1] $fields
    }
    close $channel
}
set calibrated {}
foreach {stage value reason} $margins {
    if {[dict exists $measured $stage]} {
        set fields [dict get $measured $stage]
        set p98 [dict get $fields loss_p98_ps]
        set held [dict get $fields margin_ps]
        if {[dict exists $fields loss_p50_ps] && [dict exists $fields loss_max_ps]} {
            set reason "$reason Measured at $held ps: [dict get $fields share_pct]% of\
                        [dict get $fields endpoints] endpoints beyond, loss median\
                        [dict get $fields loss_p50_ps] ps, 98th percentile $p98 ps, largest\
                        [dict get $fields loss_max_ps] ps ($measured_source)."
        }
        if {[dict get $fields share_pct] < [dict get $fields limit_pct]} {
            if {$held > $value} {
                set reason "$reason Held at $held ps, where [dict get $fields share_pct]% of\
                            endpoints lost more in the calibration."
                set value $held
            }
        } else {
            set raised [expr {int(ceil($p98 * 1.1 / 5.0)) * 5}]
            if {$raised > $value} {
                set reason "$reason Raised from $value ps to $raised ps by the calibration, whose\
                            98th percentile of the loss was $p98 ps."
                set value $raised
            }
        }
    }
    lappend calibrated $stage $value $reason
}
set margins $calibrated

file mkdir $out
set tcl [open $out/margins.tcl w]
set mk  [open $out/margins.mk w]
set table [open $out/margins.txt w]
puts $tcl "# Generated by kit/asap7/margins.tcl (ps)"
puts $mk  "# Generated by kit/asap7/margins.tcl (ps)"
puts $table [format "# %-6s %5s  %s" stage ps reason]
foreach {stage value reason} $margins {
    set reason [regsub -all {\s+} $reason " "]
    puts $tcl "set kit_setup_margin($stage) $value"
    puts $mk  "KIT_SETUP_MARGIN_[string toupper $stage] := $value"
    puts $table [format "%-8s %5d  %s" $stage $value $reason]
}
close $tcl
close $mk
close $table
