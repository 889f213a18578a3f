# ---------------------------------------------------------------------------
# floorplan.tcl : rectangle sized from the netlist's area
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, since the swap follows
# right after the floorplan and placement starts with scan flops.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
set macros     0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin_name [regsub {^DFFHQN} [$master getName] SDFH]
    set twin      [$db findMaster $twin_name]
    if {$twin_name ne [$master getName] && $twin ne "NULL"} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Spare groups are added after global placement, so their planned area is
# counted here with the cells.
set spare_area 0.0
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 76 "spare cell $name has no LEF"
    }
    set spare_area [expr {$spare_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [expr {$spare_area * $::env(SPARE_GROUPS)}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The height is the L's bounding box, rounded to rows, and the width is
# rounded to two sites.
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set site_step   0.108
set row_step    0.54

set target [expr {($scan_area + $spare_area + $macro_area) / $utilization}]
set height [expr {round($::env(OUTLINE_HEIGHT) / $row_step) * $row_step}]
set width  [expr {round($target / $height / $site_step) * $site_step}]

# The tile plan holds the released width, so a given width replaces the
# derived one and the netlist's area then sets only the utilization.
if {[info exists ::env(OUTLINE_WIDTH)]} {
    puts "outline: derived W [format %.3f $width] um, held at the given width"
    set width $::env(OUTLINE_WIDTH)
}
set area   [expr {$width * $height}]

puts "outline: cells $flops flops at scan size, [format %.1f $scan_area] um2 (netlist [format %.1f $cell_area] um2)"
puts "outline: spares $::env(SPARE_GROUPS) groups, [format %.1f $spare_area] um2"
puts "outline: macros $macros, [format %.1f $macro_area] um2"
puts "outline: area (cells + spares + macros) / [format %.2f $utilization] = [format %.1f $target] um2"
puts "outline: H [format %.3f $height] um, W = area / H = [format %.3f [expr {$target / $height}]] um"
puts "outline: W [format %.3f $width] um, H [format %.3f $height] um"
puts "outline: area [format %.1f $area] um2, utilization [format %.2f [expr {100.0 * ($scan_area + $spare_area + $macro_area) / $area}]] %"

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------

# Core and die coincide, which puts macros flush with the edges.
set ::env(DIE_AREA)  [list 0 0 [format %.3f $width] [format %.3f $height]]
set ::env(CORE_AREA) $::env(DIE_AREA)

# The stages shared with the L read the notch's inner corner from these
# properties. On the rectangle it is the far corner, so the notch has no
# area.
foreach {name value} [list outline_width $width outline_height $height notch_x $width notch_y $height] {
    odb::dbDoubleProperty_create $block $name $value
}
