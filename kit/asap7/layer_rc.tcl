# ---------------------------------------------------------------------------
# layer_rc.tcl : layer and via RC from the platform's extraction rules
# ---------------------------------------------------------------------------
#
# tclsh layer_rc.tcl PLATFORM_DIR OUT_DIR [CALIBRATION [ESTIMATE_CALIBRATION]]
#
# Units are those of the Liberty: kohm/um and fF/um.

lassign $argv platform out calibration estimate_calibration

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------

# Tables of the OpenRCX rules, keyed by their title ("1 RESOVER 0",
# "3 OVER 2 UNDER 4"). A row is spacing, coupling C, fringe C (pF/um) and
# resistance (kohm/um) of a minimum-width wire.
set channel [open $platform/rcx_patterns.rules]
set title ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Metal\s+(\d+\s+(?:RESOVER|OVER|UNDER|DIAGUNDER).*?)\s*$} $line -> title]} {
        set title [regsub -all {\s+} $title " "]
        dict set rules $title {}
    } elseif {[regexp {^END DIST} $line]} {
        set title ""
    } elseif {$title ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        dict lappend rules $title $line
    }
}
close $channel

# Resistance: the first row of the layer's own RESOVER table.
proc rule_resistance {rules level} {
    lindex [dict get $rules "$level RESOVER 0"] 0 3
}

# Capacitance pattern: a minimum-width wire with neighbours at minimum
# spacing on both sides, between the layers below and above.
proc rule_pattern {rules level} {
    set below [expr {$level - 1}]
    set above [expr {$level + 1}]
    set title [expr {$level == 1 ? "1 UNDER 2" : "$level OVER $below UNDER $above"}]
    lassign [lindex [dict get $rules $title] 0] spacing coupling fringe
    expr {(2 * $coupling + $fringe) * 1000.0}
}

# ---------------------------------------------------------------------------
# Platform correlation
# ---------------------------------------------------------------------------

# setRC.tcl holds values fitted to OpenRCX over four routed designs. Its
# M1 capacitance is a placeholder for a negative fit and does not count.
set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
foreach {- layer fit_r fit_c} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set fitted $layer [list $fit_r $fit_c]
}
foreach {- via fit_r} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    dict set vias $via $fit_r
}

# The rules hold no via resistance, and the technology LEF none either, so
# an extraction without cut resistances gives each via about 0.5 ohm.
# Sign-off sets the cut layers to the fit's values before it extracts, and
# every extraction that stands in for sign-off's must do the same.
set cut_resistance $vias

# ---------------------------------------------------------------------------
# Values
# ---------------------------------------------------------------------------

# Resistance comes from the rules on every layer: it depends on width
# alone, which is what the extractor uses. Capacitance depends on the
# neighbours, so the fitted value stands where there is one; M1, M8 and M9
# take the nearest fitted layer scaled by the ratio of their patterns.
set anchor {M1 M2 M8 M7 M9 M7}
foreach layer $layers {
    set level [string range $layer 1 end]
    set pattern($layer) [rule_pattern $rules $level]
    set resistance($layer) [rule_resistance $rules $level]
    set fit_c [expr {[dict exists $fitted $layer] ? [lindex [dict get $fitted $layer] 1] : 0}]
    if {$fit_c > 1e-3} {
        set capacitance($layer) $fit_c
        set source($layer) "setRC.tcl"
    }
}
foreach {layer near} $anchor {
    set capacitance($layer) [expr {$capacitance($near) * $pattern($layer) / $pattern($near)}]
    set source($layer) "$near x [format %.3f [expr {$pattern($layer) / $pattern($near)}]]"
}

# ---------------------------------------------------------------------------
# Calibration
# ---------------------------------------------------------------------------

# A calibration table measured against extraction of a routed block
# replaces the values of the layers and vias that it holds. M1, M8 and M9
# carry no signal wire there, so they keep their scaling from the nearest
# calibrated layer. A layer whose value in force at the measurement
# (r_set, c_set) lay within half the 5% limit of extraction keeps that
# value, so that a table measured on a layout built with it gives back the
# same set-up and the layout does not move.
set keep_pct 2.5
set calibrated {}
if {$calibration ne ""} {
    set channel [open $calibration]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line] || [lindex $line 0] eq "source"} {
            continue
        }
        set fields [lrange $line 2 end]
        if {[lindex $line 0] eq "layer" && [dict exists $fields r_extracted] && [dict exists $fields c_extracted]} {
            set layer [lindex $line 1]
            foreach {kind name} {r resistance c capacitance} {
                set extracted [dict get $fields ${kind}_extracted]
                set value $extracted
                if {[dict exists $fields ${kind}_set]} {
                    set applied [dict get $fields ${kind}_set]
                    if {abs($applied - $extracted) <= $keep_pct / 100.0 * $extracted} {
                        set value $applied
                    }
                }
                set ${name}($layer) $value
            }
            set source($layer) "calibration"
            lappend calibrated $layer
        } elseif {[lindex $line 0] eq "via" && [dict exists $fields r_extracted]} {
            dict set vias [lindex $line 1] [dict get $fields r_extracted]
        } else {
            error "layer_rc.tcl: $calibration:$number: unparsed line: $line"
        }
    }
    close $channel
    if {![llength $calibrated]} {
        error "layer_rc.tcl: $calibration holds no layer"
    }
    foreach {layer near} $anchor {
        if {$layer ni $calibrated && $near in $calibrated} {
            set capacitance($layer) [expr {$capacitance($near) * $pattern($layer) / $pattern($near)}]
            set source($layer) "$near x [format %.3f [expr {$pattern($layer) / $pattern($near)}]]"
        }
    }
}

# ---------------------------------------------------------------------------
# Global-route estimate
# ---------------------------------------------------------------------------

# The estimate after global route builds its own pin access and taut
# routes, and the nets of the slowest paths extract below the layer
# average. A table measured on a routed block holds the capacitance of the
# nets of its worst setup paths as estimated and as extracted; their ratio
# scales the layer capacitance for global-route estimates. A scale whose
# estimate lay within 2.5% of extraction is kept, as for the layers.
set estimate_scale 1.0000
set estimate_source "no calibration"
if {$estimate_calibration ne ""} {
    set channel [open $estimate_calibration]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line] || [lindex $line 0] eq "source"} {
            continue
        }
        set fields [lrange $line 2 end]
        if {[lindex $line 0] ne "estimate" || [lindex $line 1] ne "grt"
                || ![dict exists $fields scale_set] || ![dict exists $fields c_estimated_ff]
                || ![dict exists $fields c_extracted_ff]} {
            error "layer_rc.tcl: $estimate_calibration:$number: unparsed line: $line"
        }
        set applied   [dict get $fields scale_set]
        set estimated [dict get $fields c_estimated_ff]
        set extracted [dict get $fields c_extracted_ff]
        if {$estimated <= 0 || $extracted <= 0} {
            error "layer_rc.tcl: $estimate_calibration:$number: no capacitance: $line"
        }
        if {abs($estimated - $extracted) <= $keep_pct / 100.0 * $extracted} {
            set estimate_scale $applied
        } else {
            set estimate_scale [format %.4f [expr {$applied * $extracted / $estimated}]]
        }
        set estimate_source "calibration"
    }
    close $channel
    if {$estimate_source eq "no calibration"} {
        error "layer_rc.tcl: $estimate_calibration holds no estimate"
    }
}

proc mean {args} { expr {[tcl::mathop::+ {*}$args] / double([llength $args])} }

# Signal nets run mostly on M2 to M5, clock leaves on M4 and M5.
set signal_h_r [mean $resistance(M2) $resistance(M4)]
set signal_v_r [mean $resistance(M3) $resistance(M5)]
set signal_h_c [mean $capacitance(M2) $capacitance(M4)]
set signal_v_c [mean $capacitance(M3) $capacitance(M5)]

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

file mkdir $out
set tcl [open $out/layer_rc.tcl w]
set table [open $out/layer_rc.txt w]
puts $tcl "# Generated by kit/asap7/layer_rc.tcl from $platform [expr {$calibration ne {} ? "and $calibration" : {}}]"
puts $table [format "# %-5s %12s %12s %12s %12s  %s" layer R_kohm/um C_fF/um pattern_fF fitted_R C_from]
foreach layer $layers {
    set fit_r [expr {[dict exists $fitted $layer] ? [lindex [dict get $fitted $layer] 0] : "-"}]
    puts $tcl [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" \
        $layer $resistance($layer) $capacitance($layer)]
    puts $table [format "%-7s %12.5e %12.5e %12.4f %12s  %s" \
        $layer $resistance($layer) $capacitance($layer) $pattern($layer) $fit_r $source($layer)]
}
dict for {via value} $vias {
    puts $tcl [format "set_layer_rc -via %-3s -resistance %.3e" $via $value]
}
puts $tcl [format "set_wire_rc -signal -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e" \
    $signal_h_r $signal_h_c $signal_v_r $signal_v_c]
puts $tcl [format "set_wire_rc -clock -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e" \
    $resistance(M4) $capacitance(M4) $resistance(M5) $capacitance(M5)]
close $tcl
close $table

set tcl [open $out/extract_rc.tcl w]
puts $tcl "# Generated by kit/asap7/layer_rc.tcl from $platform"
puts $tcl "# cut resistance of extraction, as sign-off sets it (ohm a cut)"
puts $tcl "set kit_cut_resistance {"
dict for {via value} $cut_resistance {
    puts $tcl [format "    %-3s %6.2f" $via [expr {$value * 1000.0}]]
}
puts $tcl "}"
close $tcl

set tcl [open $out/global_route_rc.tcl w]
puts $tcl "# Generated by kit/asap7/layer_rc.tcl from $platform [expr {$estimate_calibration ne {} ? "and $estimate_calibration" : {}}]"
puts $tcl "# global-route estimate scale $estimate_scale ($estimate_source)"
foreach layer $layers {
    puts $tcl [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" \
        $layer $resistance($layer) [expr {$capacitance($layer) * $estimate_scale}]]
}
close $tcl
