# ---------------------------------------------------------------------------
# slvt_cap.tcl : SLVT share of cells in a netlist or DEF
# ---------------------------------------------------------------------------
#
# tclsh slvt_cap.tcl FILE [LIMIT_PERCENT]
#
# Exits 1 when the share is above the limit (25% by default).

lassign $argv file limit
if {$limit eq ""} {
    set limit 25
}

set channel [open $file]
if {[string match *.gz $file]} {
    zlib push gunzip $channel
}
set text [read $channel]
close $channel

# Instances: DEF components, else Verilog cell instances
if {[regexp -line {^\s*COMPONENTS\s+\d+} $text]} {
    regexp {COMPONENTS\s+\d+\s*;(.*?)END COMPONENTS} $text -> body
    set masters [lmap {- master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $body] {set master}]
} else {
    set masters [lmap {- master} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $text] {set master}]
}

# Taps, fillers and decaps are no logic and do not count.
set total 0
set slvt 0
foreach master $masters {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr total
    if {$flavour eq "SL"} {
        incr slvt
    }
}

if {!$total} {
    puts "slvt_cap: no standard cells in $file"
    exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_cap: %d of %d cells are SLVT (%.1f%%, limit %g%%) in %s" $slvt $total $share $limit $file]
exit [expr {$share > $limit}]
