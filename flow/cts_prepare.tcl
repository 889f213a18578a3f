# ---------------------------------------------------------------------------
# cts_prepare.tcl : SRAM clock pins taken off before the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The tree builder puts every macro on a tree of its own, balanced apart
# from the registers. Each SRAM clock pin is taken off its net here and
# joined to the register tree after the tree is built (cts.tcl). The net
# name is kept on the instance for that step.
set taken 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} {
        utl::error FLW 50 "macro [$inst getName] has no clk pin"
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 51 "clock pin of macro [$inst getName] is not connected"
    }
    odb::dbStringProperty_create $inst sram_clock_net [$net getName]
    $clock_pin disconnect
    incr taken
}

if {$taken == 0} {
    utl::error FLW 52 "no SRAM clock pin found"
}
puts "cts: $taken SRAM clock pins taken off the clock nets"
