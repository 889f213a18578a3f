# ---------------------------------------------------------------------------
# edit.tcl : spare pins onto the patch nets, on the base database
# ---------------------------------------------------------------------------

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set channel [open $::env(ECO_TOUCHED)]
set touched_names [split [string trim [read $channel]] "\n"]
close $channel

proc touched_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error ECO 11 "no touched net $name"
    }
    return $net
}

# ---------------------------------------------------------------------------
# Released wiring kept
# ---------------------------------------------------------------------------

# The edit clears the wires of every touched net. Nets of the released
# netlist keep theirs, so that the router only adds branches to them and
# their wiring on the held layers stays as released. Each wire is parked on
# a holder net during the edit and put back after it. Spare output nets and
# tie nets are local to their spares and are routed whole.
set parked {}
foreach name $touched_names {
    if {[string match spare_*_Y $name] || [string match spare_*_tie* $name]} {
        continue
    }
    set net [touched_net $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set holder [odb::dbNet_create $block "eco_parked_[llength $parked]"]
    if {$holder eq "NULL"} {
        utl::error ECO 12 "no holder net for $name"
    }
    [odb::dbWire_create $holder] append [$net getWire]
    lappend parked $net $holder
}

source $::env(ECO_EDIT)

foreach {net holder} $parked {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [$holder getWire]
    odb::dbNet_destroy $holder
}
puts "edit: [expr {[llength $parked] / 2}] touched nets keep their released wiring"

# ---------------------------------------------------------------------------
# Drivers
# ---------------------------------------------------------------------------

# Every touched net must have one driver after the edit.
foreach name $touched_names {
    set net [touched_net $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        utl::error ECO 10 "net $name has $drivers drivers after the edit"
    }
}

write_def $::env(ECO_PATCHED_DEF)
