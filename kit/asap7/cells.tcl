# ---------------------------------------------------------------------------
# cells.tcl : banned-cell and dont-use lists for ASAP7
# ---------------------------------------------------------------------------
#
# tclsh cells.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform out
set lib_dir $platform/lib/NLDM

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

# Banned cells stay out of every netlist, at every stage.
set banned {
    {DFFHQx4_*         "flop with Q output and no scan twin; the scan swap has nothing to put in its place"}
    {DFFLQx4_*         "falling-edge flop with Q output and no scan twin among the SDFL cells"}
    {DFFASRHQNx1_*     "asynchronous set and reset, which no ASAP7 scan flop has"}
    {*xp2_ASAP7_*      "drive of 0.2, too weak for routed wires at 0.63 V; slews fail before timing does"}
    {*xp25_ASAP7_*     "drive of 0.25, too weak for routed wires at 0.63 V; slews fail before timing does"}
    {*xp33_ASAP7_*     "drive of 0.33, too weak for routed wires at 0.63 V; slews fail before timing does"}
    {*_ASAP7_75t_SRAM  "SRAM-threshold cells are meant for memory periphery, outside the RVT, LVT and SLVT set"}
}

# Synthesis maps to RVT and LVT only, to plain flops, and leaves clock and
# hold cells to the layout tools.
set synthesis_only {
    {*_ASAP7_75t_SL    "SLVT is kept for timing repair after placement, where the SLVT cap is counted"}
    {SDF*              "scan flops are swapped in after the floorplan, so that chains follow placement"}
    {DHL*              "latches are not scannable, and a full-scan design has none"}
    {DLL*              "latches are not scannable; a lockup latch is placed by the scan step, not by synthesis"}
    {HB*               "delay cells, kept for hold repair so that synthesis does not use them as buffers"}
    {CKINVDC*          "clock-tree inverters, left to the tree builder"}
}

# The layout tools add only what the rules above do not already bar.
set layout_only {
    {DHL*              "latches are not scannable, and a full-scan design has none"}
    {DLLx2_* DLLx3_*   "lockup latches need no more than the x1 drive, which stays free"}
    {ICGx*DC_*         "clock gates with 75 to 85 ps of enable setup at SS, against 40 to 46 ps for ICGx1 to ICGx5, at over twice the area; at 0.8 ns an enable that a port steers has 220 ps inside the block"}
}

# ---------------------------------------------------------------------------
# Cells of the platform
# ---------------------------------------------------------------------------

proc liberty_cells {files} {
    set cells {}
    foreach file $files {
        set channel [open $file]
        if {[string match *.gz $file]} {
            zlib push gunzip $channel
        }
        foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read $channel]] {
            lappend cells $name
        }
        close $channel
    }
    lsort -unique $cells
}

proc lef_macros {files} {
    set macros {}
    foreach file $files {
        set channel [open $file]
        foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $channel]] {
            lappend macros $name
        }
        close $channel
    }
    lsort -unique $macros
}

# Structure names of a GDS stream: records STRNAME (type 6, ASCII).
proc gds_structures {files} {
    set names {}
    foreach file $files {
        set channel [open $file rb]
        set data [read $channel]
        close $channel
        set at 0
        set size [string length $data]
        while {$at + 4 <= $size} {
            binary scan $data @${at}Sucuc length type kind
            if {$length < 4} break
            if {$type == 6} {
                lappend names [string trimright [string range $data $at+4 [expr {$at + $length - 1}]] "\0"]
            }
            incr at $length
        }
    }
    lsort -unique $names
}

set liberty [liberty_cells [glob $lib_dir/asap7sc7p5t_*_nldm_2*.lib*]]
set lef     [lef_macros [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]]
set gds     [gds_structures [glob $platform/gds/asap7sc7p5t_28_*.gds]]

# Cells that the GDS lacks would leave holes in the merged layout.
set no_layout {}
foreach macro $lef {
    if {$macro ni $gds} {
        lappend no_layout $macro
    }
}
foreach macro $no_layout {
    lappend banned [list $macro "no layout in the platform's GDS, so the merged layout would miss it"]
}

# ---------------------------------------------------------------------------
# Lists
# ---------------------------------------------------------------------------

set known [lsort -unique [concat $liberty $lef]]

# Each pattern must match a cell of the platform, or the rule is stale.
proc expand {rules known} {
    set rows {}
    foreach rule $rules {
        set reason [lindex $rule end]
        foreach pattern [lrange $rule 0 end-1] {
            set hits [lsearch -all -inline -glob $known $pattern]
            if {![llength $hits]} {
                puts stderr "cells.tcl: $pattern matches no cell of the platform"
                exit 1
            }
            lappend rows [list $pattern [llength $hits] $reason]
        }
    }
    return $rows
}

set lists [dict create \
    banned      [expand $banned $known] \
    synthesis   [expand [concat $banned $synthesis_only] $known] \
    layout      [expand [concat $banned $layout_only] $known]]

file mkdir $out
set tcl [open $out/cells.tcl w]
set mk  [open $out/cells.mk w]
puts $tcl "# Generated by kit/asap7/cells.tcl from $platform"
puts $mk  "# Generated by kit/asap7/cells.tcl from $platform"

dict for {name rows} $lists {
    set text [open $out/cells.$name.txt w]
    puts $text [format "# %-20s %5s  %s" pattern cells reason]
    foreach row $rows {
        lassign $row pattern count reason
        puts $text [format "%-22s %5d  %s" $pattern $count $reason]
    }
    close $text
    set patterns [lmap row $rows {lindex $row 0}]
    puts $tcl "set kit_cells_$name [list $patterns]"
    puts $mk  "KIT_CELLS_[string toupper $name] := $patterns"
}
close $tcl
close $mk

puts "cells.tcl: [llength $liberty] Liberty cells, [llength $lef] LEF macros, [llength $no_layout] without layout"
