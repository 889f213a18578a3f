# ---------------------------------------------------------------------------
# load.tcl : routed ECO DEF into a database for the final step
# ---------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)

# A DEF holds no dont_touch, so the spares that the patch left free, their
# ties and tie nets get it back for the next ECO.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {[string match spare_*_tie* $name]} {
        set used 0
    }
    if {!$used} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "load: $kept spare gates and ties kept dont_touch"

write_db $::env(ECO_ODB)
