# ---------------------------------------------------------------------------
# spare_report.tcl : spare cells of a stage database, by group
# ---------------------------------------------------------------------------

proc fail {text} {
    puts stderr "spare_report: FAIL $text"
    exit 1
}

foreach name {SPARE_REPORT_DB SPARE_REPORT_TABLE SPARE_GROUPS SPARE_GROUP RESULTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set input $::env(RESULTS_DIR)/$::env(SPARE_REPORT_DB)
if {![file exists $input]} {
    fail "$input does not exist"
}
read_db $input

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set planned 0
foreach entry $::env(SPARE_GROUP) {
    incr planned [lindex [split $entry :] 1]
}
set planned [expr {$planned * $::env(SPARE_GROUPS)}]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set notch_x [expr {round([[odb::dbDoubleProperty_find $block notch_x] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbDoubleProperty_find $block notch_y] getValue] * $dbu)}]

set masters {}
set groups  {}
set area    0
set kept    0
set gates   0
set flops   0
set on_tree 0
set inputs  0
set tied    0
set outputs 0
set free    0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        continue
    }
    set master [$inst getMaster]
    dict incr masters [$master getName]
    dict lappend groups $group $inst
    incr area [expr {[$master getWidth] * [$master getHeight]}]

    set clocked 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net   [$iterm getNet]
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
            incr flops
            # A tree leaf is driven by a cell; the port's own net means the
            # tree builder passed the flop over.
            if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
                incr on_tree
            }
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net ne "NULL" && [regexp {^spare_\d+_tie\d+_L$} [$net getName]]} {
                incr tied
            }
        } elseif {[$mterm getIoType] eq "OUTPUT" && ![string match TIE* [$master getName]]} {
            incr outputs
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                incr free
            }
        }
    }
    if {!$clocked} {
        incr gates
        if {[$inst isDoNotTouch]} {
            incr kept
        }
    }
}
if {[dict size $groups] == 0} {
    fail "no spare cell in $input"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set cells [tcl::mathop::+ {*}[dict values $masters]]
puts "spare_report: $input"
puts "spare_report: [dict size $groups] groups, $cells cells of $planned planned, [format %.2f [expr {double($area) / $dbu / $dbu}]] um2"
dict for {name count} $masters {
    puts [format "spare_report:   %-24s %4d" $name $count]
}
puts "spare_report: gates and ties dont_touch $kept of $gates"
puts "spare_report: flops on a tree leaf $on_tree of $flops"
puts "spare_report: signal inputs on their group's ties $tied of $inputs"
puts "spare_report: outputs without a load $free of $outputs"

# Group table for an ECO: mean location, region of the L and free cells
set channel [open $::env(SPARE_REPORT_TABLE) w]
puts $channel [format "%-6s %10s %10s %-10s %s" group x_um y_um region cells]
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set x 0
    set y 0
    foreach inst $members {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    if {$x < $notch_x && $y > $notch_y} {
        set region northwest
    } elseif {$x > $notch_x && $y < $notch_y} {
        set region southeast
    } else {
        set region southwest
    }
    set names [lsort [lmap inst $members {regsub {^spare_\d+_} [$inst getName] {}}]]
    puts $channel [format "%-6s %10s %10s %-10s %s" $group [um $x] [um $y] $region [join $names " "]]
}
close $channel
puts "spare_report: groups written to $::env(SPARE_REPORT_TABLE)"
