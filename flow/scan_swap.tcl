# ---------------------------------------------------------------------------
# scan_swap.tcl : flops to scan flops, enables on scan_en
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 1 "scan_en has no net"
}

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------

# The asap7 scan flop SDFH has only QN, like DFFHQN, so the swap keeps the
# function and every chain inverts at each stage. Flops are listed first,
# since the loop below replaces them.
set swapped 0
set other   {}

foreach inst [lmap inst [$block getInsts] {set inst}] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match SDFH* $name] || [string match ICG* $name]} {
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> suffix]} {
        lappend other "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster SDFH$suffix]
    if {$twin eq "NULL"} {
        lappend other "[$inst getName] ($name)"
        continue
    }
    # The twin has two pins more, which swapMaster refuses, so the flop is
    # rebuilt under its own name with its nets.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $other]} {
    utl::error FLW 3 "[llength $other] registers have no scan twin: [lrange $other 0 9]"
}

# Exceptions that name registers lost them with the old instances. The
# constraints are read again, so that they bind to the scan flops before
# the flow writes them out.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# A gate whose SE is on scan_en already is left alone. Any other SE, tied
# or on a buffer that the floorplan's repair put on scan_en, is moved to
# scan_en, so that every gated register shifts. The gates are listed first,
# since a tie or buffer left without a load is removed in the loop.
set gates 0
set moved 0

set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

foreach inst $clock_gates {
    set test_enable [$inst findITerm SE]
    if {$test_enable eq "NULL"} {
        continue
    }
    incr gates
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

puts "scan: $swapped flops swapped to SDFH, $gates clock gates, $moved of them moved to scan_en"
