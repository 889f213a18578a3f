# ---------------------------------------------------------------------------
# stage_regions.tcl : staging registers held by their bank columns
# ---------------------------------------------------------------------------

# SRAM clock gates beside their pins first, as on the L
source [file join [file dirname [info script]] .. flow sram_gates.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Banks by column
# ---------------------------------------------------------------------------

# A column holds the two banks of one lane-swap output: banks 0 and 2 take
# even_record, banks 1 and 3 odd_record. The column is read from the placed
# macros, so the hook follows macros.tcl.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(?:^|[./])u_stage[./]bank([0-3])(?:[./]|$)} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
foreach bank {0 1 2 3} {
    if {![dict exists $banks $bank]} {
        utl::error FLW 90 "no placed staging bank $bank"
    }
    set inst [dict get $banks $bank]
    if {[$inst getOrient] ne "R0"} {
        utl::error FLW 91 "staging bank $bank is [$inst getOrient], not R0 with its pins west"
    }
}
foreach {upper lower} {0 2 1 3} {
    if {[[[dict get $banks $upper] getBBox] xMin] != [[[dict get $banks $lower] getBBox] xMin]} {
        utl::error FLW 92 "staging banks $upper and $lower do not share a column"
    }
}

# ---------------------------------------------------------------------------
# Members
# ---------------------------------------------------------------------------

# Registers by the names that the RTL gives them, and the gates (not
# buffers, which timing-driven placement removes) that drive a bank's
# input pins. Write registers and gates go with their column, capture
# registers with their bank.
set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_stage[./](even|odd)_(record|word|upper)[\[$]} $name -> parity]} {
        dict lappend members write_$parity $inst
    } elseif {[regexp {^u_stage[./]bank([0-3])[./]read_data[\[$]} $name -> bank]} {
        dict lappend members read_$bank $inst
    }
}
# A gate that drives pins of both columns (the write enable) stays free.
set gate_sides {}
foreach bank {0 1 2 3} {
    foreach iterm [[dict get $banks $bank] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {[$driver isOutputSignal] && ![[$inst getMaster] isBlock]
                && ![string match BUF* [[$inst getMaster] getName]]} {
                dict set gate_sides $inst [expr {$bank % 2 ? "odd" : "even"}] 1
            }
        }
    }
}
dict for {inst sides} $gate_sides {
    if {[dict size $sides] == 1} {
        dict lappend members write_[dict keys $sides] $inst
    }
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Each region in STAGE_REGIONS is a strip along its column's pin edge, wide
# enough for its members at STAGE_REGION_DENSITY, that ends where the rows
# end beside the column. A capture strip spans its bank's read pins. A
# write strip spans the lower bank's write and control pins up to the upper
# bank, where the scatter unit's select stage takes the same records; over
# the whole column the write registers drew the scatter and quantizer logic
# after them (trial 1: 12% more placed wire, -53.6 ps).
#
# Regions are exclusive in global placement, so they are removed again
# right after it (stage_regions_release.tcl).
set density   $::env(STAGE_REGION_DENSITY)
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

proc pin_span {inst pattern} {
    set low  ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
            set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
        }
    }
    if {$low eq ""} {
        utl::error FLW 95 "[$inst getName] has no pin $pattern"
    }
    return [list $low $high]
}

set plan {}
foreach parity {even odd} upper {0 1} lower {2 3} {
    set upper_bank [dict get $banks $upper]
    set lower_bank [dict get $banks $lower]
    set column     [[$upper_bank getBBox] xMin]
    lappend plan write_$parity $column [lindex [pin_span $lower_bank wd_in*] 0] [[$upper_bank getBBox] yMin]
    foreach bank [list $upper $lower] {
        lappend plan read_$bank $column {*}[pin_span [dict get $banks $bank] rd_out*]
    }
}

foreach {key column bottom top} $plan {
    if {$key ni $::env(STAGE_REGIONS)} {
        continue
    }
    if {![dict exists $members $key]} {
        utl::error FLW 96 "no cells found for the staging region $key"
    }
    set edge 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $bottom && [$box yMin] < $top && [$box xMax] <= $column} {
            set edge [expr {max($edge, [$box xMax])}]
        }
    }
    if {$edge == 0} {
        utl::error FLW 94 "no row ends west of the column of $key"
    }
    set area 0.0
    foreach inst [dict get $members $key] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width  [expr {int(ceil($area / $density / ($top - $bottom) / $site_step)) * $site_step}]
    set region [odb::dbRegion_create $block stage_$key]
    odb::dbBox_create $region [expr {$edge - $width}] $bottom $edge $top
    foreach inst [dict get $members $key] {
        $region addInst $inst
    }
    puts [format "stage_regions: %-10s x %.3f to %.3f, y %.3f to %.3f um, %d cells, %.1f um2" $key \
        [expr {double($edge - $width) / $dbu}] [expr {double($edge) / $dbu}] \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] \
        [llength [dict get $members $key]] [expr {$area / $dbu / $dbu}]]
}
