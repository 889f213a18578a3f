# ---------------------------------------------------------------------------
# power_sources.tcl : bump feed points on the rectangle's M9 straps
# ---------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc outline_value {block name} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        utl::error FLW 40 "the outline has no $name; floorplan.tcl did not run"
    }
    return [$property getValue]
}

set width   [outline_value $block outline_width]
set height  [outline_value $block outline_height]

# ---------------------------------------------------------------------------
# Bump sites
# ---------------------------------------------------------------------------

# Each rail has a bump every 50 um in both directions. Columns count from
# the east edge, so that each rail has one within 25 um of it, and VSS
# rows lie half a pitch off VDD rows. A site counts if its 16 um pad lies
# wholly on the die.
set pitch 50.0
set pad   16.0
set sites [list VDD [list [expr {fmod($width - 24.5, $pitch)}] 12.5] \
                VSS [list [expr {fmod($width - 9.5, $pitch)}] 37.5]]

proc pad_on_die {x y half width height} {
    expr {$x - $half >= 0 && $y - $half >= 0 && $x + $half <= $width && $y + $half <= $height}
}

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# Three points along every M9 strap of the rail under the pad, in three
# columns on a wide strap.
set lines {}
set total 0
foreach {net_name origin} $sites {
    set net    [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                     [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                                     [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
            }
        }
    }
    set points {}
    lassign $origin x0 y0
    for {set x $x0} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $y0} {$y < $height} {set y [expr {$y + $pitch}]} {
            if {![pad_on_die $x $y [expr {$pad / 2}] $width $height]} {
                continue
            }
            set under 0
            foreach strap $straps {
                lassign $strap center low high strap_width
                if {abs($center - $x) > $pad / 2 || $y - 6 < $low || $y + 6 > $high} {
                    continue
                }
                # A strap wider than 4 um gets points 1 um inside both its
                # edges too, where the pad covers it.
                set columns [list $center]
                if {$strap_width > 4} {
                    set inset [expr {min($strap_width, $pad) / 2 - 1}]
                    set columns [list [expr {$center - $inset}] $center [expr {$center + $inset}]]
                }
                foreach column $columns {
                    foreach offset {-6 0 6} {
                        lappend points [format {["M9", %.3f, %.3f]} $column [expr {$y + $offset}]]
                    }
                }
                incr under
            }
            if {$under == 0} {
                utl::error FLW 41 "$net_name bump at ($x, $y) has no M9 strap under its pad"
            }
        }
    }
    incr total [llength $points]
    lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}

set path $::env(POWER_SOURCES_FILE)
set file [open $path w]
puts $file "# Feed points at the tile's bumps of Gadulka-CSE-R, 50 um apart for each rail\n\[power\]"
puts $file [join $lines "\n"]
close $file
puts "power: $total feed points written to $path"
