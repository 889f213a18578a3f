# ---------------------------------------------------------------------------
# cts_prepare.tcl : SRAM clock gates taken off before the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The tree builder puts every macro on a tree of its own, balanced apart
# from the registers, and would balance each SRAM clock gate as a sink of
# the register tree. The clock pin of each SRAM's own gate is taken off its
# net here and joined to the register tree after the tree is built
# (cts.tcl). The net name is kept on the gate for that step.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set taken 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} {
        utl::error FLW 50 "macro [$inst getName] has no clk pin"
    }
    set gated [$clock_pin getNet]
    if {$gated eq "NULL"} {
        utl::error FLW 51 "clock pin of macro [$inst getName] is not connected"
    }
    set driver [driver_of $gated]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 55 "macro [$inst getName] is not clocked by a clock gate of its own"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    if {$net eq "NULL"} {
        utl::error FLW 56 "clock pin of gate [$gate getName] is not connected"
    }
    odb::dbStringProperty_create $gate sram_clock_net [$net getName]
    $gate setDoNotTouch 0
    $gate_clock disconnect
    incr taken
}

if {$taken == 0} {
    utl::error FLW 52 "no SRAM clock gate found"
}
puts "cts: $taken SRAM clock gates taken off the clock nets"
