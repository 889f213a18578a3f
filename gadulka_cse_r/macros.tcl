# ---------------------------------------------------------------------------
# macros.tcl : SRAM columns along the east-to-west data flow
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc outline_value {block name} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        utl::error FLW 10 "the outline has no $name; floorplan.tcl did not run"
    }
    return [$property getValue]
}

set width   [outline_value $block outline_width]
set height  [outline_value $block outline_height]
set channel $::env(MACRO_CHANNEL)

# ---------------------------------------------------------------------------
# Find macros by cell and hierarchy
# ---------------------------------------------------------------------------

# Each macro is found by its cell and the hierarchy of its wrapper, so a
# renamed leaf inside a wrapper does not matter.
set found {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {$cell eq "fakeram_256x128" && [regexp {(?:^|[./])u_(stage|sorted)[./]bank([0-3])(?:[./]|$)} $name -> store bank]} {
        dict set found ${store}$bank $inst
    } elseif {$cell eq "fakeram7_64x256" && [regexp {(?:^|[./])u_migrate[./]fifo_ram(?:[./]|$)} $name]} {
        dict set found fifo $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 11 "macro $name ($cell) has no place in the floorplan"
    }
}

set expected {stage0 stage1 stage2 stage3 sorted0 sorted1 sorted2 sorted3 fifo}
foreach key $expected {
    if {![dict exists $found $key]} {
        utl::error FLW 12 "no macro found for $key"
    }
}

# ---------------------------------------------------------------------------
# Positions
# ---------------------------------------------------------------------------

# x snaps to 0.432 um (8 sites, 9 M5 tracks) and y to 0.048 um, which
# puts every M4 pin of the macros on an M4 track.
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set bank_master [[dict get $found stage0] getMaster]
set fifo_master [[dict get $found fifo] getMaster]
set bank_width  [expr {double([$bank_master getWidth])  / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set fifo_width  [expr {double([$fifo_master getWidth])  / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set x_step      0.432
set y_step      0.048

# Sorted store: two columns of two at the west edge, pins east towards the
# drain and the crossbar, stacked under the north edge.
set column_a 0.0
set column_b [snap_up [expr {$bank_width + $channel}] $x_step]
set upper    [snap_down [expr {$height - $bank_height}] $y_step]

# Abutting banks left two M4 spacing violations at their shared corner, so
# the lower row stands 1 um below the upper one.
set lower    [snap_down [expr {$upper - $bank_height - 1.0}] $y_step]

# Face FIFO: a column of its own at the south edge, one channel east of
# the sorted store, since two stacked banks leave it too little height
# below them. Its pins face east, towards the migration logic and the
# quantizer lanes that feed it. The crossbar register stage fills the
# column above it.
set fifo_x [snap_up [expr {$column_b + $bank_width + $channel}] $x_step]

# Staging store: two columns of two in the eastern half, rows as in the
# sorted store, both facing west, two channels apart. Two channels are left
# between the eastern column and the east edge for the input registers and
# the quantizer lanes. The lane swap writes banks 0 and 2 from one output
# and banks 1 and 3 from the other, and every bank's read data goes west
# to the scatter unit, so each column holds the two banks of one swap
# output: its write registers and its read registers then stand on the
# column's pin side. With the two banks of a swap output facing each other
# across a shared channel, as on the L, the western column's cell pins lay
# on both of its sides (floorplan check, runs 81 and 82).
set east_x   [snap_down [expr {$width - 2 * $channel - $bank_width}] $x_step]
set west_x   [snap_down [expr {$east_x - 2 * $channel - $bank_width}] $x_step]

set plan [list \
    sorted0 $column_a $upper    MY \
    sorted1 $column_b $upper    MY \
    sorted2 $column_a $lower    MY \
    sorted3 $column_b $lower    MY \
    fifo    $fifo_x   0.0       MY \
    stage0  $west_x   $upper    R0 \
    stage2  $west_x   $lower    R0 \
    stage1  $east_x   $upper    R0 \
    stage3  $east_x   $lower    R0]

foreach {key x y orientation} $plan {
    set inst [dict get $found $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro: $key [$inst getName] at ([format %.3f $x], [format %.3f $y]) $orientation"
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# Pin edge of each macro: the side where its pins lie after mirroring.
proc pin_side {inst} {
    expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}

proc overlaps {a_low a_high b_low b_high} {
    expr {$a_low < $b_high && $b_low < $a_high}
}

# Each pin edge needs a channel free of other macros and of the die's edge.
# Where two macros face each other across a channel, only their own
# drivers belong there: a soft blockage keeps other logic out of it, over
# the height that the two share. A neighbour that shares only a few um of
# height, such as the FIFO beside a staging bank, leaves the rest of the
# channel open.
set minimum_channel 10.0
foreach key $expected {
    set inst [dict get $found $key]
    set box  [$inst getBBox]
    set side [pin_side $inst]
    set low  [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$side eq "east"} {
        set edge  [expr {[$box xMax] / double($dbu)}]
        set limit $width
    } else {
        set edge  [expr {[$box xMin] / double($dbu)}]
        set limit 0.0
    }
    set neighbour ""
    foreach other $expected {
        set other_box [[dict get $found $other] getBBox]
        if {$other eq $key || ![overlaps $low $high [expr {[$other_box yMin] / double($dbu)}] [expr {[$other_box yMax] / double($dbu)}]]} {
            continue
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax] && [$other_box xMin] / double($dbu) < $limit} {
            set limit [expr {[$other_box xMin] / double($dbu)}]
            set neighbour $other
        }
        if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [$other_box xMax] / double($dbu) > $limit} {
            set limit [expr {[$other_box xMax] / double($dbu)}]
            set neighbour $other
        }
    }
    set gap [expr {abs($limit - $edge)}]
    if {$gap < $minimum_channel} {
        utl::error FLW 13 "$key: channel on its $side pin edge is [format %.2f $gap] um"
    }
    puts "macro: $key pins $side, channel [format %.2f $gap] um[expr {$neighbour eq "" ? "" : " to $neighbour"}]"
    if {$neighbour ne "" && $gap < $channel + 1.0} {
        set other_box [[dict get $found $neighbour] getBBox]
        set y_low  [expr {max([$box yMin], [$other_box yMin])}]
        set y_high [expr {min([$box yMax], [$other_box yMax])}]
        if {$y_high - $y_low < [$box dy] / 2} {
            continue
        }
        set x_low  [expr {min($edge, $limit)}]
        set x_high [expr {max($edge, $limit)}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x_low * $dbu)}] $y_low [expr {round($x_high * $dbu)}] $y_high]
        $blockage setSoft
    }
}
