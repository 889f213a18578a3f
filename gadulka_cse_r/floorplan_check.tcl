# ---------------------------------------------------------------------------
# floorplan_check.tcl : placed rectangle against floorplan and scan targets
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

foreach name {CHECK_LEFS CHECK_PLACED_DEF CHECK_FLOORPLAN_DEF CHECK_CHAINS CHECK_CONFIG CHECK_POWER_SOURCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_PLACED_DEF) $::env(CHECK_FLOORPLAN_DEF) \
                     $::env(CHECK_CHAINS) $::env(CHECK_CONFIG) $::env(CHECK_POWER_SOURCES)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

# Flow settings
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [regsub -all {\\\n\s*} [read $channel] " "] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {OUTLINE_UTILIZATION OUTLINE_HEIGHT SCAN_CHAINS SYNC_FIRST_STAGE SYNC_SECOND_STAGE
              MAX_ROUTING_LAYER SPARE_GROUPS SPARE_GROUP MACRO_CHANNEL} {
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
set corners [lmap {- x y} $points {list $x $y}]

# Two points give the box, four its corners in any order.
set x_values [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]]
set y_values [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set box_x    [list 0 [$die xMax]]
set box_y    [list 0 [$die yMax]]
if {[llength $corners] == 2} {
    set rectangle [expr {$corners eq [list [list 0 0] [list [$die xMax] [$die yMax]]]}]
} else {
    set rectangle [expr {[llength $corners] == 4 && [llength [lsort -unique $corners]] == 4
                         && $x_values eq $box_x && $y_values eq $box_y}]
}
set rectangle [expr {$rectangle && [$die xMin] == 0 && [$die yMin] == 0}]

set row_height    0.54
set target_height [dict get $settings OUTLINE_HEIGHT]
set area          [expr {$width * $height}]
result [expr {$rectangle && abs($height - $target_height) <= $row_height}] outline \
    "[llength $corners] points, die [format %.3f $width] x [format %.3f $height] um, [format %.1f $area] um2, height target $target_height +- $row_height um"

set die_goal 39400.0
result [expr {$area <= $die_goal}] die_area "[format %.1f $area] um2, goal at most [format %.0f $die_goal] um2"

# ---------------------------------------------------------------------------
# Utilization at the start of placement
# ---------------------------------------------------------------------------

# Cells and macros over the rectangle, taps left out, with the spare cells
# that placement added. Rounding the width to two sites and the height to
# rows moves utilization by under 0.2 points. A miss of over 0.5 points
# means the outline no longer fits the netlist.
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
set start [expr {100.0 * $start_area / $area}]
result [expr {abs($start - $target) <= $tolerance}] utilization \
    "[format %.2f $start] % of the rectangle ([format %.1f $area] um2) at the start of placement, target $target +- $tolerance"

set placed_area 0.0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        set placed_area [expr {$placed_area + [area_of [[$inst getMaster] getName]]}]
    }
}
puts "INFO utilization after placement [format %.2f [expr {100.0 * $placed_area / $area}]] %"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A group lies where its cells' mean lies, west of W/2 or east of it.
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
        dict lappend spares $group [um [$box xMin]]
        set spare_area [expr {$spare_area + [area_of [[$inst getMaster] getName]]}]
    }
}
set count [llength [concat {*}[dict values $spares]]]
set halves {west 0 east 0}
dict for {group places} $spares {
    set x [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]
    dict incr halves [expr {$x < $width / 2 ? "west" : "east"}]
}
result [expr {$count == $planned && [dict get $halves west] > 0 && [dict get $halves east] > 0}] spares \
    "$count spare cells of $planned planned, [format %.2f $spare_area] um2, [dict size $spares] groups, by half $halves"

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

# Channel: the free width beyond the pin edge over the macro's height, to
# the die edge or the nearest macro.
set channel_width   10.0
set planned_channel [dict get $settings MACRO_CHANNEL]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set side [pin_side $inst]

    if {$side eq "east"} {
        set free [expr {$width - [um [$box xMax]]}]
    } else {
        set free [um [$box xMin]]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {$side eq "east" && [$other_box xMax] > [$box xMax]} {
            set free [expr {min($free, [um [$other_box xMin]] - [um [$box xMax]])}]
        }
        if {$side eq "west" && [$other_box xMin] < [$box xMin]} {
            set free [expr {min($free, [um [$box xMin]] - [um [$other_box xMax]])}]
        }
    }
    result [expr {$free >= $channel_width}] channel \
        "$name: [format %.2f $free] um free on its $side pin edge, at least $channel_width (planned $planned_channel)"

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
# Data-flow arrangement
# ---------------------------------------------------------------------------

# The sorted store stands against the west edge, each bank starting in the
# western quarter. The staging store lies in the east half, and the FIFO
# has a south-edge column of its own.
proc macros_named {pattern} {
    lsort [lmap inst $::macros {
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        set inst
    }]
}

set sorted [macros_named u_sorted.bank*]
set west_edge [expr {[llength $sorted] ? [tcl::mathfunc::min {*}[lmap inst $sorted {um [[$inst getBBox] xMin]}]] : -1}]
set far [lmap inst $sorted {
    if {[um [[$inst getBBox] xMin]] < $width / 4} continue
    $inst getName
}]
result [expr {[llength $sorted] == 4 && $west_edge == 0 && [llength $far] == 0}] sorted_west \
    "[llength $sorted] sorted banks, western column at x [format %.3f $west_edge] um, each to start west of W/4 [format %.3f [expr {$width / 4}]] um, [llength $far] beyond it $far"

set staging [macros_named u_stage.bank*]
set west_of_middle [lmap inst $staging {
    set box [$inst getBBox]
    if {[um [expr {[$box xMin] + [$box xMax]}]] / 2 > $width / 2} continue
    $inst getName
}]
result [expr {[llength $staging] == 4 && [llength $west_of_middle] == 0}] stage_east \
    "[llength $staging] staging banks, each to be centred east of W/2 [format %.3f [expr {$width / 2}]] um, [llength $west_of_middle] west of it $west_of_middle"

set fifo [macros_named u_migrate.fifo_ram*]
if {[llength $fifo] == 1} {
    set fifo_box [$fifo getBBox]
    set sharing [lmap inst $macros {
        set box [$inst getBBox]
        if {$inst eq $fifo || [$box xMin] >= [$fifo_box xMax] || [$box xMax] <= [$fifo_box xMin]} continue
        $inst getName
    }]
    result [expr {[$fifo_box yMin] == 0 && [llength $sharing] == 0}] fifo_south \
        "[$fifo getName] at y [format %.3f [um [$fifo_box yMin]]] um, x [format %.3f [um [$fifo_box xMin]]] to [format %.3f [um [$fifo_box xMax]]] um, [llength $sharing] macros in its column $sharing"
} else {
    result 0 fifo_south "[llength $fifo] FIFO macros"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc pin_box {bterm} {
    lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

proc edge_of {bterm} {
    set box [pin_box $bterm]
    set tolerance 0.001
    if {abs([um [$box xMin]]) < $tolerance} { return west }
    if {abs([um [$box xMax]] - $::width) < $tolerance} { return east }
    if {abs([um [$box yMin]]) < $tolerance} { return south }
    if {abs([um [$box yMax]] - $::height) < $tolerance} { return north }
    return inside
}

proc expected_edge {name} {
    switch -regexp -- $name {
        {^(in_|clk$|rst_n$)}      { return east }
        {^fp_}                    { return west }
        {^(eg_|h|scan_|fclk$)}    { return south }
    }
    return none
}

set wrong {}
set count 0
set south {}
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
    if {$edge ne [expected_edge $name]} {
        lappend wrong "$name on $edge"
    }
    set box [pin_box $bterm]
    if {$edge eq "south"} {
        lappend south [list $name [um [expr {[$box xMin] + [$box xMax]}]]]
    }
    if {$name in {clk rst_n}} {
        set offset [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2 - $height / 2}]
        if {abs($offset) > 5.0} {
            lappend wrong "$name [format %.1f $offset] um off the east edge's middle"
        }
    }
}

# Neighbours of fclk along the south edge
set south [lmap pin [lsort -real -index 1 $south] {lindex $pin 0}]
set index [lsearch -exact $south fclk]
set neighbours [lmap position [list [expr {$index - 1}] [expr {$index + 1}]] {
    if {$index < 0 || $position < 0} continue
    lindex $south $position
}]
if {[llength [lsearch -all -inline -glob $neighbours h*]] == 0} {
    lappend wrong "fclk beside {$neighbours}, no AHB-Lite pin"
}
result [expr {[llength $wrong] == 0}] pin_sides "$count ports, [llength $wrong] misplaced [lrange $wrong 0 5]"

# ---------------------------------------------------------------------------
# Bump sites
# ---------------------------------------------------------------------------

# Feed points of the bump table, a TOML array of [layer, x, y] per rail
set channel [open $::env(CHECK_POWER_SOURCES)]
set text [regsub -all -line {#.*$} [read $channel] ""]
close $channel
set feeds {}
set number {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
set pattern [string map [list NUMBER $number] {\[\s*"([^"]*)"\s*,\s*(NUMBER)\s*,\s*(NUMBER)\s*\]}]
foreach {- rail body} [regexp -all -inline {sources\.(\w+)\s*=\s*\[((?:[^][]|\[[^][]*\])*)\]} $text] {
    foreach {- layer x y} [regexp -all -inline $pattern $body] {
        dict lappend feeds $rail [list $layer $x $y]
    }
}

set east_reach 25.0
foreach rail {VDD VSS} {
    set points {}
    if {[dict exists $feeds $rail]} {
        set points [dict get $feeds $rail]
    }
    set nearest ""
    set off_die 0
    foreach point $points {
        lassign $point layer x y
        if {$x < 0 || $x > $width || $y < 0 || $y > $height} {
            incr off_die
        }
        set distance [expr {$width - $x}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {![llength $points]} {
        result 0 bump_sites "$rail: no feed points in $::env(CHECK_POWER_SOURCES)"
        continue
    }
    result [expr {$nearest <= $east_reach && $off_die == 0}] bump_sites \
        "$rail: [llength $points] feed points, nearest [format %.3f $nearest] um from the east edge (at most $east_reach), $off_die off the die"
}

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

# Routed signal segments, for routed layouts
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
