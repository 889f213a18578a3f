# ---------------------------------------------------------------------------
# edit.tcl : spare pins onto the patch nets, on the base database
# ---------------------------------------------------------------------------

read_db $::env(ECO_BASE_ODB)
source $::env(ECO_EDIT)

# Every touched net must have one driver after the edit.
foreach name [split [string trim [read [open $::env(ECO_TOUCHED)]]] "\n"] {
    set net [find_net $name]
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
