# ---------------------------------------------------------------------------
# floorplan_check.tcl : placed layout against floorplan and scan targets
# ---------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# A check that cannot run fails: any error ends here with exit 1.
if {[catch {

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# LEFs, the placed layout, the layout at the start of placement, the chain
# order of the stitch and the flow settings, named by flow.mk.
foreach name {CHECK_LEFS CHECK_PLACED_DEF CHECK_FLOORPLAN_DEF CHECK_CHAINS CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_PLACED_DEF) $::env(CHECK_FLOORPLAN_DEF) \
                     $::env(CHECK_CHAINS) $::env(CHECK_CONFIG)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

# Settings of the flow, read from its make file
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [regsub -all {\\\n\s*} [read $channel] " "] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {OUTLINE_UTILIZATION NOTCH_WIDTH_SHARE NOTCH_HEIGHT_SHARE SCAN_CHAINS
              SYNC_FIRST_STAGE SYNC_SECOND_STAGE MAX_ROUTING_LAYER SPARE_GROUPS SPARE_GROUP} {
    if {![dict exists $settings $name]} {
        error "$::env(CHECK_CONFIG) does not set $name"
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The die must be the L: six corners, the notch in the northeast.
set die    [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]
set points {}
set channel [open $::env(CHECK_PLACED_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> text]} {
        set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text]
        break
    }
}
close $channel
set corners [lmap {- x y} $points {list [um $x] [um $y]}]
set inner   [lsearch -all -inline -not -regexp $corners "^(0(\\.0)?|$width) |(^| )(0(\\.0)?|$height)$"]
result [expr {[llength $corners] == 6 && [llength $inner] == 1 && [$die xMin] == 0 && [$die yMin] == 0}] \
    outline "[llength $corners] corners, die [format %.3f $width] x [format %.3f $height] um"
if {[llength $inner] != 1} {
    error "no notch corner in DIEAREA $corners"
}
lassign [lindex $inner 0] notch_x notch_y

set notch_width  [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
set share_x [expr {$notch_width / $width}]
set share_y [expr {$notch_height / $height}]
result [expr {abs($share_x - [dict get $settings NOTCH_WIDTH_SHARE]) < 0.01 && abs($share_y - [dict get $settings NOTCH_HEIGHT_SHARE]) < 0.01}] \
    notch "[format %.3f $notch_width] x [format %.3f $notch_height] um, [format %.3f $share_x] W x [format %.3f $share_y] H"

set l_area [expr {$width * $height - $notch_width * $notch_height}]

proc in_notch {box} {
    expr {[um [$box xMax]] > $::notch_x && [um [$box yMax]] > $::notch_y}
}

# ---------------------------------------------------------------------------
# Utilization at the start of placement
# ---------------------------------------------------------------------------

# Cells and macros over the L, taps left out, with the spare cells that
# placement added. Rounding the sides and the notch to two sites and two
# rows moves utilization by under 0.2 points, and the floorplan's first
# sizing pass by about 0.1; a miss of over 0.5 points means the outline no
# longer fits the netlist.
set tolerance 0.5
set target    [dict get $settings OUTLINE_UTILIZATION]

proc area_of {master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no LEF for $master_name"
    }
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set start_area 0.0
set channel [open $::env(CHECK_FLOORPLAN_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} { break }
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        if {![string match TAPCELL* $master]} {
            set start_area [expr {$start_area + [area_of $master]}]
        }
    }
}
close $channel
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set start_area [expr {$start_area + [area_of [[$inst getMaster] getName]]}]
    }
}
set start [expr {100.0 * $start_area / $l_area}]
result [expr {abs($start - $target) <= $tolerance}] utilization \
    "[format %.2f $start] % of the L ([format %.1f $l_area] um2) at the start of placement, target $target +- $tolerance"

set placed_area 0.0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        set placed_area [expr {$placed_area + [area_of [[$inst getMaster] getName]]}]
    }
}
puts "INFO utilization after placement [format %.2f [expr {100.0 * $placed_area / $l_area}]] %"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The planned count is placed, and both legs of the L hold groups. A group
# lies where its cells' mean lies.
set planned 0
foreach entry [dict get $settings SPARE_GROUP] {
    incr planned [lindex [split $entry :] 1]
}
set planned [expr {$planned * [dict get $settings SPARE_GROUPS]}]
set spares {}
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend spares $group [list [um [$box xMin]] [um [$box yMin]]]
        set spare_area [expr {$spare_area + [area_of [[$inst getMaster] getName]]}]
    }
}
set count [llength [concat {*}[dict values $spares]]]
set legs {northwest 0 southeast 0 southwest 0}
dict for {group places} $spares {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    if {$x < $notch_x && $y > $notch_y} {
        dict incr legs northwest
    } elseif {$x > $notch_x && $y < $notch_y} {
        dict incr legs southeast
    } else {
        dict incr legs southwest
    }
}
result [expr {$count == $planned && [dict get $legs northwest] > 0 && [dict get $legs southeast] > 0}] spares \
    "$count spare cells of $planned planned, [format %.2f $spare_area] um2, [dict size $spares] groups, by leg $legs"

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} {
                lappend intruders "[$net getName] wire"
            }
        }
    }
}
result [expr {[llength $intruders] == 0}] notch_empty "[llength $intruders] objects in the notch [lrange $intruders 0 4]"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The pins of both SRAM views are on their west edge; MY and R180 turn
# them east.
proc pin_side {inst} {
    expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 9}] macro_count "[llength $macros] macros"

set channel_width 10.0
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set side [pin_side $inst]

    # Channel: 10 um beyond the pin edge over the macro's height, inside the
    # L and clear of other macros.
    if {$side eq "east"} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + round($channel_width * $dbu)}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - round($channel_width * $dbu)}]
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    set clear [expr {$x0 >= 0 && [um $x1] <= $width && !([um $x1] > $notch_x && [um $y1] > $notch_y)}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 \
                && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            set clear 0
        }
    }
    result $clear channel "$name: 10 um free on its $side pin edge"

    # Orientation: the cells on the macro's signal pins lie beyond its pin
    # edge on average.
    set sum   0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} {
                continue
            }
            set cell_box [$cell getBBox]
            set sum [expr {$sum + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        result 0 orientation "$name: no cells on its pins"
        continue
    }
    set centre [expr {$sum / $count}]
    set facing [expr {$side eq "east" ? $centre > [$box xMax] : $centre < [$box xMin]}]
    result $facing orientation "$name [$inst getOrient], pins $side, its $count cell pins centred at x [format %.1f [um $centre]] um, macro [format %.1f [um [$box xMin]]] to [format %.1f [um [$box xMax]]] um"

    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0 && $y % round(0.048 * $dbu) == 0}]
    result $on_grid macro_grid "$name at ([um $x], [um $y]), M4 pins on track"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc edge_of {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set tolerance 0.001
    if {abs($x0) < $tolerance} { return west }
    if {abs($y0) < $tolerance} { return south }
    if {abs($x1 - $::notch_x) < $tolerance && $y0 >= $::notch_y} { return notch_west }
    if {abs($y1 - $::notch_y) < $tolerance && $x0 >= $::notch_x} { return notch_south }
    if {abs($x1 - $::width) < $tolerance} { return east }
    if {abs($y1 - $::height) < $tolerance} { return north }
    return inside
}

proc expected_edges {name} {
    if {[regexp {^in_data\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit < 128 ? "notch_west" : "notch_south"}]
    }
    switch -regexp -- $name {
        {^(in_valid|in_ready|in_keep\[\d+\]|in_last|clk|rst_n)$} { return {notch_west notch_south} }
        {^fp_}                                                   { return west }
        {^(eg_|h|scan_|fclk$)}                                   { return south }
    }
    return {}
}

set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr count
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    set edge [edge_of $bterm]
    if {$edge ni [expected_edges $name]} {
        lappend wrong "$name on $edge"
    }
    if {$name in {clk rst_n}} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set distance [expr {abs([um [$box xMin]] - $notch_x) + abs([um [$box yMin]] - $notch_y)}]
        if {$distance > 5.0} {
            lappend wrong "$name [format %.1f $distance] um from the inner corner"
        }
    }
}
result [expr {[llength $wrong] == 0}] pin_sides "$count ports, [llength $wrong] misplaced [lrange $wrong 0 5]"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signal pins, special wires and routed wires on the flow's routing layers
# only, supply pins on M8 or M9 only.
set high [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] max_layer "signals up to [dict get $settings MAX_ROUTING_LAYER]"

set bad {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && ($level < 1 || $level > $high)) || ($supply && $level < 8)} {
                lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {!$supply && ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $high} {
                lappend bad "[$net getName] special wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
# Routed signal segments in the DEF's NETS section, for routed layouts
set allowed {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $high} {
        lappend allowed [$layer getName]
    }
}
set channel [open $::env(CHECK_PLACED_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS\s} $line]} { set inside 1; continue }
    if {[regexp {^END NETS} $line]} { break }
    if {$inside} {
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            if {$layer ni $allowed} {
                lappend bad "signal wire on $layer"
            }
        }
    }
}
close $channel

result [expr {[llength $bad] == 0}] layers "[llength $bad] signal shapes or wires above [dict get $settings MAX_ROUTING_LAYER] or supply pins below M8 [lrange $bad 0 4]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Buffers and inverters that repair put on a chain or clock net are passed
# through; their input is A.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# What follows a chain net: the scan flops whose SI it reaches and whether
# it reaches the end port, through buffers and inverters only (cells with
# one input and one output).
proc successors {net end_name} {
    set flops {}
    set ends  0
    set queue [list $net]
    set seen  [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $end_name} { set ends 1 }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend flops $inst }
                continue
            }
            if {![$iterm isInputSignal]} { continue }
            set inputs  0
            set outputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { incr inputs }
                if {[$term isOutputSignal]} { lappend outputs $term }
            }
            if {$inputs != 1 || [llength $outputs] != 1} { continue }
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL" && ![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue $next
            }
        }
    }
    list $flops $ends
}

proc trace_chain {block start_net end_name} {
    set flops {}
    set net $start_net
    while {[llength $flops] <= 100000} {
        lassign [successors $net $end_name] next ends
        if {[llength $next] > 1} {
            error "a chain net [$net getName] reaches [llength $next] scan inputs"
        }
        if {[llength $next] == 0} {
            if {$ends} { return $flops }
            error "chain to $end_name breaks at net [$net getName]"
        }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain to $end_name ends on [$inst getName], whose QN is open"
        }
    }
    error "chain to $end_name does not end"
}

proc stage_of {name stage} {
    if {[regexp "^(.*)\[./\]${stage}(\\\[\\d+\\\])?(\\\$.*)?\$" $name -> prefix bit]} {
        return [list $prefix $bit]
    }
    return {}
}

set chain_count [dict get $settings SCAN_CHAINS]
set first_stage [dict get $settings SYNC_FIRST_STAGE]
set second_stage [dict get $settings SYNC_SECOND_STAGE]
set stitched {}
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        result 0 chain "chain $chain has no scan_in\[$chain\] net"
        continue
    }
    set flops [trace_chain $block [$start getNet] "scan_out\[$chain\]"]
    dict set traced $chain [lmap inst $flops {string map {\\ ""} [$inst getName]}]
    set roots [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
    set expected [expr {$chain == $chain_count - 1 ? "fclk" : "clk"}]
    foreach inst $flops {
        dict set stitched $inst $chain
    }
    set last [string map {\\ ""} [[lindex $flops end] getName]]
    set ends_on_first [expr {[llength [stage_of $last $first_stage]] > 0}]
    result [expr {$roots eq $expected && [llength $flops] > 0 && !$ends_on_first}] chain \
        "chain $chain: [llength $flops] flops, clocks {$roots}, expected $expected, ends on [expr {$ends_on_first ? "a first stage" : "no first stage"}]"
}

set total 0
set missing {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr total
        if {![dict exists $stitched $inst]} {
            lappend missing [$inst getName]
        }
    }
}
result [expr {[llength $missing] == 0}] chain_cover "$total scan flops, [llength $missing] in no chain [lrange $missing 0 4]"

# Synchronizer stages follow each other directly.
set apart {}
set pairs 0
dict for {chain names} $traced {
    for {set index 0} {$index < [llength $names]} {incr index} {
        set first [stage_of [lindex $names $index] $first_stage]
        if {![llength $first]} {
            continue
        }
        incr pairs
        if {[stage_of [lindex $names [expr {$index + 1}]] $second_stage] ne $first} {
            lappend apart [lindex $names $index]
        }
    }
}
result [expr {$pairs > 0 && [llength $apart] == 0}] sync_pairs "$pairs synchronizers, [llength $apart] first stages not followed by their second stage [lrange $apart 0 3]"

# Scan enable on every SE pin, through buffers only
set scan_en [[$block findBTerm scan_en] getNet]
set loose {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set net [$enable getNet]
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {$net eq $scan_en} { set root scan_en; break }
        set driver [driver_of $net]
        if {$driver eq ""} { break }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { break }
        set net [$input getNet]
    }
    if {$root ne "scan_en"} {
        lappend loose [$inst getName]
    }
}
result [expr {[llength $loose] == 0}] scan_enable "[llength $loose] SE pins not on scan_en [lrange $loose 0 4]"

# The order file for the shift simulation matches the layout.
set listed {}
set channel [open $::env(CHECK_CHAINS)]
set current ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+(\d+)} $line -> current]} {
        dict set listed $current {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $current ne ""} {
        dict lappend listed $current $name
    }
}
close $channel
result [expr {$listed eq $traced}] chain_file "$::env(CHECK_CHAINS) [expr {$listed eq $traced ? "matches" : "differs from"}] the traced chains"

} message]} {
    puts "FAIL check: $message"
    incr failed
}

finish
