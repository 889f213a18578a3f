# ---------------------------------------------------------------------------
# layer_rc.tcl : layer RC values against extraction of the routed layout
# ---------------------------------------------------------------------------

# The routed DEF is extracted with one resistor for each wire segment and
# each via. Every segment's resistance and capacitance (to ground and to
# its neighbours) is added to the layer of its wire, and each layer's sums
# over its routed length give the extracted values per um. The layer RC
# values times the same lengths give the estimate.

set passed 1

# Any error ends the run with exit 1, so a missing input never passes.
if {[catch {

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

foreach name {MEASURE_KIT MEASURE_LEFS MEASURE_DEF MEASURE_RULES MEASURE_LAYER_RC MEASURE_LAYERS MEASURE_LIMIT
              MEASURE_TABLE MEASURE_SOURCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(MEASURE_KIT)/extract_rc.tcl $::env(MEASURE_LEFS) $::env(MEASURE_DEF) $::env(MEASURE_RULES) $::env(MEASURE_LAYER_RC)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
set judged $::env(MEASURE_LAYERS)
set limit  $::env(MEASURE_LIMIT)

# Layer RC in kohm/um and fF/um, as the kit writes it
set channel [open $::env(MEASURE_LAYER_RC)]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match set_wire_rc* $line]} {
        continue
    }
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> layer r c]
            && [string is double -strict $r] && [string is double -strict $c]} {
        set set_r($layer) [expr {$r * 1000.0}]
        set set_c($layer) $c
    } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$} $line -> via r] && [string is double -strict $r]} {
        set set_via($via) [expr {$r * 1000.0}]
    } else {
        error "$::env(MEASURE_LAYER_RC):$number: unparsed line: $line"
    }
}
close $channel
foreach layer $judged {
    if {![info exists set_r($layer)]} {
        error "$::env(MEASURE_LAYER_RC) has no value for $layer"
    }
}

set_thread_count 4

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
read_def $::env(MEASURE_DEF)

# Cut resistances as sign-off sets them, since the rules hold none
source $::env(MEASURE_KIT)/extract_rc.tcl
foreach {cut ohms} $kit_cut_resistance {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# Without merging, each resistor stands for one shape and has one layer.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(MEASURE_RULES) -max_res 0 -no_merge_via_res

# ---------------------------------------------------------------------------
# Sums by layer
# ---------------------------------------------------------------------------

proc value {dictionary key} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}
}

# Nets with a non-default rule (the clock trunks, at double spacing) are
# left out: the layer values are for wires at the default rule.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set count    {}
set sum_r    {}
set sum_c    {}
set length   {}
set total_c  0.0
set summed_c 0.0
set ndr_nets 0
set ndr_length 0.0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
    set seen {}
    foreach rseg [$net getRSegs] {
        set id    [$rseg getShapeId]
        set shape [$wire getShape $id]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? "block via" : [[$via getBottomLayer] getName]}]
            set bucket via
        } else {
            set layer [[$shape getTechLayer] getName]
            set bucket wire
        }
        if {$ndr} {
            if {$bucket eq "wire" && ![dict exists $seen $id]} {
                set ndr_length [expr {$ndr_length + double([$shape getLength]) / $dbu}]
                dict set seen $id 1
            }
            continue
        }
        set key "$bucket,$layer"
        set c [$rseg getCapacitance 0 1.0]
        dict incr count $key
        dict set sum_r $key [expr {[value $sum_r $key] + [$rseg getResistance 0]}]
        dict set sum_c $key [expr {[value $sum_c $key] + $c}]
        set summed_c [expr {$summed_c + $c}]
        if {$bucket eq "wire" && ![dict exists $seen $id]} {
            dict set length $layer [expr {[value $length $layer] + double([$shape getLength]) / $dbu}]
            dict set seen $id 1
        }
    }
    if {$ndr} {
        incr ndr_nets
    } else {
        set total_c [expr {$total_c + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    }
}

# The segments must carry the whole extracted capacitance of the nets.
if {$total_c <= 0 || abs($summed_c - $total_c) > 0.001 * $total_c} {
    error [format "segments carry %.1f fF of the nets' %.1f fF" $summed_c $total_c]
}
puts [format "layer_rc: %d nets at a non-default rule left out (%.0f um of wire)" $ndr_nets $ndr_length]

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

set rows {}
puts [format "%-6s %11s %10s %10s %8s %10s %10s %8s  %s" layer wire_um R_set R_extr R_err C_set C_extr C_err result]
puts [format "%-6s %11s %10s %10s %8s %10s %10s %8s" "" "" ohm/um ohm/um % fF/um fF/um %]
foreach layer [lsort -dictionary [array names set_r]] {
    set wire [value $length $layer]
    if {$layer ni $judged} {
        if {$wire > 0} {
            set passed 0
            puts [format "%-6s %11.1f  FAIL signal wire on a layer outside %s" $layer $wire $judged]
        } else {
            puts [format "%-6s %11s  no routed signal wire, not measured" $layer -]
        }
        continue
    }
    if {$wire <= 0} {
        set passed 0
        puts [format "%-6s %11s  FAIL no routed wire to measure" $layer -]
        continue
    }
    set extracted_r [expr {[value $sum_r wire,$layer] / $wire}]
    set extracted_c [expr {[value $sum_c wire,$layer] / $wire}]
    set error_r [expr {100.0 * ($set_r($layer) - $extracted_r) / $extracted_r}]
    set error_c [expr {100.0 * ($set_c($layer) - $extracted_c) / $extracted_c}]
    set ok [expr {abs($error_r) <= $limit && abs($error_c) <= $limit}]
    set passed [expr {$passed && $ok}]
    puts [format "%-6s %11.1f %10.3f %10.3f %+8.1f %10.4f %10.4f %+8.1f  %s" $layer $wire \
        $set_r($layer) $extracted_r $error_r $set_c($layer) $extracted_c $error_c [expr {$ok ? "PASS" : "FAIL"}]]
    lappend rows [format "layer %s wire_um %.1f r_set %.5e r_extracted %.5e r_error_pct %.1f c_set %.5e c_extracted %.5e c_error_pct %.1f" \
        $layer $wire [expr {$set_r($layer) / 1000.0}] [expr {$extracted_r / 1000.0}] $error_r \
        $set_c($layer) $extracted_c $error_c]
}

# Vias are reported, not judged: the target is per layer of wire.
foreach key [lsort -dictionary [dict keys $count via,*]] {
    set layer [lindex [split $key ,] 1]
    set level [regsub {^M} $layer {}]
    set cut   V$level
    set mean  [expr {[value $sum_r $key] / [dict get $count $key]}]
    if {[info exists set_via($cut)]} {
        set given [format %.1f $set_via($cut)]
        set table_given [format %.5e [expr {$set_via($cut) / 1000.0}]]
    } else {
        set given -
        set table_given -
    }
    puts [format "%-6s %6d vias, set %s ohm, extracted %.2f ohm each" $cut [dict get $count $key] $given $mean]
    lappend rows [format "via %s count %d r_set %s r_extracted %.5e" $cut [dict get $count $key] $table_given \
        [expr {$mean / 1000.0}]]
}

set estimated 0.0
foreach layer $judged {
    set estimated [expr {$estimated + $set_c($layer) * [value $length $layer]}]
}
set wired 0.0
foreach layer $judged {
    set wired [expr {$wired + [value $sum_c wire,$layer]}]
}
puts [format "block: wire capacitance %.1f pF estimated, %.1f pF extracted (%+.1f%%)" \
    [expr {$estimated / 1000.0}] [expr {$wired / 1000.0}] [expr {100.0 * ($estimated - $wired) / $wired}]]

set out [open $::env(MEASURE_TABLE).new w]
puts $out "# layer RC set against extraction of the routed block, kohm/um and fF/um, limit $limit%"
puts $out "source {$::env(MEASURE_SOURCE)}"
puts $out [join $rows \n]
close $out
file rename -force $::env(MEASURE_TABLE).new $::env(MEASURE_TABLE)

} message]} {
    puts "layer_rc: FAIL $message"
    exit 1
}

puts "layer_rc: [expr {$passed ? "PASS" : "FAIL"}] every judged layer within $limit% of extraction"
exit [expr {!$passed}]
