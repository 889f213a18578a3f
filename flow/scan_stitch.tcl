# ---------------------------------------------------------------------------
# scan_stitch.tcl : chains stitched by location, one clock each
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A first placement without timing gives every flop a location. The timing
# driven placement of the next step starts afresh, with the chains in.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

# ---------------------------------------------------------------------------
# Clock domain of each flop
# ---------------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock gates
# to a port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set domains {}
foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk fclk}} {
        utl::error FLW 30 "[$inst getName]: clock traces to '$root', not to clk or fclk"
    }
    dict lappend domains $root $inst
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------

# Both stages of a synchronizer inside a cse_sync wrapper stay adjacent,
# first stage then second, so no chain can end on a first stage. Stage
# names are those of the RTL, and the bit index pairs multi-bit stages.
set first_stage  $::env(SYNC_FIRST_STAGE)
set second_stage $::env(SYNC_SECOND_STAGE)

proc stage_key {name stage} {
    set name [string map {\\ ""} $name]
    if {[regexp "^(.*)\[./\]${stage}(?:_reg)?(\\\[\[0-9\]+\\\])?(?:\\\$.*)?\$" $name -> prefix bit]} {
        return "$prefix$bit"
    }
    return ""
}

set seconds {}
foreach inst $flops {
    set key [stage_key [$inst getName] $second_stage]
    if {$key ne ""} {
        dict set seconds $key $inst
    }
}

set partner {}
set paired  {}
foreach inst $flops {
    set key [stage_key [$inst getName] $first_stage]
    if {$key eq ""} {
        continue
    }
    if {![dict exists $seconds $key]} {
        utl::error FLW 31 "[$inst getName]: first stage without a second stage"
    }
    set second [dict get $seconds $key]
    dict set partner $inst $second
    dict set paired $second 1
}
if {[dict size $paired] != [dict size $seconds]} {
    utl::error FLW 32 "[expr {[dict size $seconds] - [dict size $paired]}] second stages without a first stage"
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Flops are taken in stripes 10 um high, alternately west to east and east
# to west, and each run of the stripes is cut into chains of equal length.
# The flops behind one clock gate follow each other, placed at their mean
# location, since a shift path between a gated branch and another branch
# of the tree took hold buffers for their skew: 2,934 of 11,680 scan
# inputs had them on the first layout with 169 gates.
set stripe [expr {10 * $dbu}]

proc unit_location {unit} {
    set x 0
    set y 0
    foreach inst $unit {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + [$box yMin]}]
    }
    list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]
}

proc serpentine {units stripe} {
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set row [expr {$y / $stripe}]
        set x   [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $x $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Clock gate that drives a flop's clock pin, or none
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Units in serpentine order, those of one gate kept together
proc ordered {units stripe} {
    set gated {}
    set blocks {}
    foreach unit $units {
        set gate [clock_gate [lindex $unit 0]]
        if {$gate eq ""} {
            lappend blocks [list $unit]
        } else {
            dict lappend gated $gate $unit
        }
    }
    dict for {gate members} $gated {
        lappend blocks [serpentine $members $stripe]
    }
    set keyed {}
    set index 0
    foreach block $blocks {
        lassign [unit_location [concat {*}$block]] x y
        set row [expr {$y / $stripe}]
        set x   [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $x $index]
        incr index
    }
    set result {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend result {*}[lindex $blocks [lindex $item 2]]
    }
    return $result
}

proc units_of {flops partner paired} {
    set units {}
    foreach inst $flops {
        if {[dict exists $paired $inst]} {
            continue
        }
        if {[dict exists $partner $inst]} {
            lappend units [list $inst [dict get $partner $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

set chains {}
set core_units [ordered [units_of [dict get $domains clk] $partner $paired] $stripe]
set core_flops [llength [dict get $domains clk]]
set chain 0
set done  0
set current {}
foreach unit $core_units {
    lappend current {*}$unit
    incr done [llength $unit]
    set target [expr {($chain + 1) * $core_flops / double($core_chains)}]
    if {$done >= $target - 0.5 && $chain < $core_chains - 1} {
        dict set chains $chain $current
        set current {}
        incr chain
    }
}
dict set chains $chain $current

set fabric_flops {}
if {[dict exists $domains fclk]} {
    set fabric_flops [dict get $domains fclk]
}
dict set chains $core_chains [concat {*}[ordered [units_of $fabric_flops $partner $paired] $stripe]]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
    }
    return $net
}

# The RTL ties scan_out low. The tie is taken off the port, and removed if
# nothing else uses it.
proc release_output {block name} {
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
        set loads 0
        set ties  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $net
        }
    }
}

set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
puts $order "# every stage inverts: SDFH has only QN"

dict for {chain members} $chains {
    set clock [expr {$chain == $core_chains ? "fclk" : "clk"}]
    set net   [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }
    release_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net

    puts $order "chain $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
        puts $order "  [string map {\\ ""} [$inst getName]]"
    }
    set last [lindex $members end]
    puts "scan: chain $chain $clock [llength $members] flops, last [$last getName]"
}
close $order

# ---------------------------------------------------------------------------
# Scan enable port buffer
# ---------------------------------------------------------------------------

# The port buffering of the flow passes over scan_en, which is held by case
# analysis in the functional mode, yet the pin switches in shift. It gets
# its own buffer, kept through the removal of buffers before placement;
# repair builds the tree behind it.
set port_buffer [insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
                     -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
set_dont_touch $port_buffer

puts "scan: [llength $flops] flops in $chain_count chains, [dict size $partner] synchronizer pairs"
