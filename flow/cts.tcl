# ---------------------------------------------------------------------------
# cts.tcl : SRAM clock joins and timing repair after the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_register {master} {
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc late_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc early_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_min_rise
}

# A macro pin's own shapes, else the cell's box
proc iterm_location {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [[$iterm getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Ungated tree
# ---------------------------------------------------------------------------

# Nets reached from a clock port through the tree's buffers and inverters,
# never through a clock gate
proc ungated_nets {block port} {
    set frontier [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
                    || [llength [$master getMTerms]] > 4} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Registers that capture read data
# ---------------------------------------------------------------------------

# Read data is registered before any logic, so two levels of buffers or
# scan multiplexers at most lie between an SRAM output and its register.
proc capture_registers {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set found {}
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                if {[is_register [$cell getMaster]]} {
                    dict set found [$cell getName] $cell
                } elseif {![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    dict values $found
}

# ---------------------------------------------------------------------------
# SRAM clock joins
# ---------------------------------------------------------------------------

# Each SRAM is clocked through its own clock gate, fixed beside the macro's
# clock pin (sram_gates.tcl). The gate's clock comes from a tap buffer on
# the ungated tree net that brings the macro pin closest to the mean
# arrival at the registers that capture the SRAM's read data, over the long
# wire, and the gate drives the pin through a buffer of the tree's cell.
# So neither does the small gate drive the long wire, nor does it drive the
# macro pin, whose slew index ends at 227 ps. Hanging the pin on a leaf
# directly gave wires of up to 140 um and arrivals 36 to 118 ps late, since
# the capturing registers sit behind clock gates and the nearest ungated
# leaves can be far off.
#
# Of the 48 tree nets nearest to the gate, and the 16 nearest that drive
# tree buffers, the 10 whose source arrival, buffers, gate and wire predict
# the best match at SS are tried with the timer, and the one whose worse
# miss of late arrival at SS and early arrival at FF is least is kept. The
# gate adds about 40 ps at SS, which a leaf near the macro may not absorb,
# so the tap can be one tree level up. The long wire delays the pin
# relatively more at FF.
#
# The tap buffer stands beside the net's pin nearest to the gate, so the
# balanced tree net takes one more input and nothing else. A net takes one
# tap at most: six taps on one leaf net delayed the registers behind its
# gates by up to 45 ps and raised the skew at SS from 25.9 to 45.6 ps
# (run 100). Without it, the
# pin's buffer hung wires of up to 162 um on nets that the tree builder had
# already balanced, and the clock gates and registers behind them came 8 to
# 18 ps late.
proc place_at_tap {buffer tap} {
    set master [$buffer getMaster]
    lassign $tap x y
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}

proc drives_tree_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_delay  25.0
set gate_delay    40.0
set wire_delay    0.3
set trials        10
set nearest       48
set nearest_trunk 16

estimate_parasitics -placement

set tree_of {}
set joined  0
set tapped  {}
foreach gate [$block getInsts] {
    set property [odb::dbStringProperty_find $gate sram_clock_net]
    if {$property eq "NULL"} {
        continue
    }
    set port [$property getValue]
    if {![dict exists $tree_of $port]} {
        dict set tree_of $port [ungated_nets $block $port]
    }
    set gated [[$gate findITerm GCLK] getNet]
    set inst ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq ""} {
        utl::error FLW 57 "gate [$gate getName] clocks no macro"
    }

    set capture [capture_registers $inst]
    if {[llength $capture] == 0} {
        utl::error FLW 53 "[$inst getName]: no register captures its read data"
    }
    set sum 0.0
    set early_sum 0.0
    foreach register $capture {
        set sum [expr {$sum + [late_arrival [$register findITerm CLK]]}]
        set early_sum [expr {$early_sum + [early_arrival [$register findITerm CLK]]}]
    }
    set target [expr {$sum / [llength $capture]}]
    set early_target [expr {$early_sum / [llength $capture]}]

    # Buffer between the gate and the pin, on the side where the pins face
    set clock_pin [$inst findITerm clk]
    lassign [iterm_location $clock_pin] pin_x pin_y
    set side [expr {[$inst getOrient] in {MY R180} ? 1 : -1}]
    set buffer_x [expr {$side > 0 ? $pin_x + $dbu : $pin_x - $dbu - [$buffer_master getWidth]}]
    set buffer_y [expr {$pin_y - [$buffer_master getHeight]}]
    set name     "sram_clock_buffer_$joined"
    set buffer   [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "sram_clock_$joined"]
    $pin_net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm Y] connect $pin_net
    $clock_pin connect $pin_net
    [$buffer findITerm A] connect $gated
    $gated setSigType CLOCK

    # Tap buffer, which drives the wire to the gate
    set tap_name   "sram_clock_buffer_${joined}_tap"
    set tap_buffer [odb::dbInst_create $block $buffer_master $tap_name]
    $tap_buffer setPlacementStatus PLACED
    set wire_net [odb::dbNet_create $block "sram_clock_wire_$joined"]
    $wire_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $wire_net
    [$gate findITerm CLK] connect $wire_net
    set input [$tap_buffer findITerm A]
    lassign [iterm_location [$gate findITerm CLK]] gate_x gate_y

    # Candidates by distance to the net's nearest pin, then by prediction
    set candidates {}
    foreach net [dict get $tree_of $port] {
        set driver [driver_of $net]
        if {$driver eq "" || [$net getName] in $tapped} {
            continue
        }
        set distance ""
        foreach iterm [$net getITerms] {
            lassign [iterm_location $iterm] x y
            set span [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance eq "" || $span < $distance} {
                set distance $span
                set tap [list $x $y]
            }
        }
        lappend candidates [list $distance $net [late_arrival $driver] $tap [drives_tree_buffer $net]]
    }
    set candidates [lsort -real -index 0 $candidates]
    set trunk [lrange [lsearch -all -inline -exact -index 4 $candidates 1] 0 [expr {$nearest_trunk - 1}]]
    set candidates [lsort -unique [concat [lrange $candidates 0 [expr {$nearest - 1}]] $trunk]]
    set candidates [lrange [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate distance - source
        set predicted [expr {$source + 2 * $buffer_delay + $gate_delay + $wire_delay * $distance / $dbu}]
        list [expr {abs($predicted - $target)}] {*}$candidate
    }]] 0 [expr {$trials - 1}]]

    set best ""
    foreach candidate $candidates {
        lassign $candidate - distance net - tap
        place_at_tap $tap_buffer $tap
        $input connect $net
        estimate_parasitics -placement
        set arrival [late_arrival $clock_pin]
        set early   [early_arrival $clock_pin]
        set miss    [expr {max(abs($arrival - $target), abs($early - $early_target))}]
        $input disconnect
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $distance $arrival $early $tap]
        }
    }
    lassign $best - net distance arrival early tap
    place_at_tap $tap_buffer $tap
    $input connect $net
    lappend tapped [$net getName]
    set_dont_touch [get_cells $tap_name]
    set_dont_touch [get_cells $name]
    $gate setDoNotTouch 1
    odb::dbProperty_destroy $property
    incr joined
    puts [format "cts: %-28s from %-24s %6.1f um, pin %6.1f ps (%+.1f), early %6.1f ps (%+.1f), %d capture registers" \
              [$inst getName] [$net getName] [expr {double($distance) / $dbu}] $arrival [expr {$arrival - $target}] \
              $early [expr {$early - $early_target}] [llength $capture]]
}
if {$joined == 0} {
    utl::error FLW 54 "no SRAM clock gate was taken off before the tree"
}
global_connect

# ---------------------------------------------------------------------------
# Constraints with the tree
# ---------------------------------------------------------------------------

# Port budgets follow the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Setup aims the block's target above the stage margin (config.mk). Hold
# repair keeps the stage margin alone as its setup guard, since the target
# would bar delay cells from paths that only miss the target.
set stage_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) [expr {$stage_margin + $::env(SETUP_TARGET)}]
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $stage_margin
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Hold repair on global-route parasitics
# ---------------------------------------------------------------------------

# On the tree of the run 22 layout, placement estimates left 58 endpoints
# within the 10 ps hold margin at FF and a global route of the same
# database 253. The repair after global route then added 1,890 delay cells
# on paths that this stage had timed, and 736 of the 768 endpoints beyond
# the tree's setup margin lost their slack there. Hold is repaired here on
# a global route with the later stage's layer reserve, so that the repair
# after global route only touches up.
set_global_routing_layer_adjustment M6 0.05
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_cts.rpt
source $::env(GLOBAL_ROUTE_RC_FILE)
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing_helper -hold
detailed_placement
check_placement -verbose

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
