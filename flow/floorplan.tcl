# ---------------------------------------------------------------------------
# floorplan.tcl : L outline sized from the netlist's area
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

# The bounding box is square, as in the first outline of the plan. Sides
# are rounded to two sites across and two rows up, and the notch likewise.
set utilization  [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set notch_width  $::env(NOTCH_WIDTH_SHARE)
set notch_height $::env(NOTCH_HEIGHT_SHARE)
set site_step    0.108
set row_step     0.54

set l_target [expr {($scan_area + $spare_area + $macro_area) / $utilization}]
set side     [expr {sqrt($l_target / (1.0 - $notch_width * $notch_height))}]

set width   [expr {round($side / $site_step) * $site_step}]
set height  [expr {round($side / $row_step) * $row_step}]

# A released outline is held once the tile plan places the block, so given
# sides replace the derived ones and the netlist's area then only sets the
# utilization. Release 4.0 keeps release 2.0's sides.
if {[info exists ::env(OUTLINE_WIDTH)] && [info exists ::env(OUTLINE_HEIGHT)]} {
    puts "outline: derived W [format %.3f $width] um, H [format %.3f $height] um, held at the given sides"
    set width  $::env(OUTLINE_WIDTH)
    set height $::env(OUTLINE_HEIGHT)
}
set notch_x [expr {$width  - round($width  * $notch_width  / $site_step) * $site_step}]
set notch_y [expr {$height - round($height * $notch_height / $row_step)  * $row_step}]
set l_area  [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

puts "outline: cells $flops flops at scan size, [format %.1f $scan_area] um2 (netlist [format %.1f $cell_area] um2)"
puts "outline: spares $::env(SPARE_GROUPS) groups, [format %.1f $spare_area] um2"
puts "outline: macros $macros, [format %.1f $macro_area] um2"
puts "outline: L area (cells + spares + macros) / [format %.2f $utilization] = [format %.1f $l_target] um2"
puts "outline: W = H = sqrt(L / (1 - [format %.4f $notch_width] x $notch_height)) = [format %.3f $side] um"
puts "outline: W [format %.3f $width] um, H [format %.3f $height] um"
puts "outline: notch [format %.3f [expr {$width - $notch_x}]] x [format %.3f [expr {$height - $notch_y}]] um, inner corner ([format %.3f $notch_x], [format %.3f $notch_y])"
puts "outline: L area [format %.1f $l_area] um2, utilization [format %.2f [expr {100.0 * ($scan_area + $spare_area + $macro_area) / $l_area}]] %"

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------

# The die is the L polygon itself, so rows, grid and pins stop at the
# notch. Core and die coincide on the outer edges, which puts macros flush
# with them. Along the notch the core stays two rows inside the die: a rail
# lying on the notch edge gets no via from the straps and is cut off.
set notch_margin 0.54
set die  [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list 0 0 $width 0 $width [expr {$notch_y - $notch_margin}] [expr {$notch_x - $notch_margin}] \
               [expr {$notch_y - $notch_margin}] [expr {$notch_x - $notch_margin}] $height 0 $height]

set ::env(DIE_AREA)  [lmap value $die  {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]

foreach {name value} [list outline_width $width outline_height $height notch_x $notch_x notch_y $notch_y] {
    odb::dbDoubleProperty_create $block $name $value
}
