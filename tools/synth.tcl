# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis at the slow corner
# ---------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl [RTL files], from the project's root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top       [setting SYNTH_TOP gadulka_cse]
set num_cells [setting NUM_CELLS ""]
set threads   [setting THREADS 4]
set effort    [setting SYNTH_EFFORT medium]
set kit       [setting KIT_OUT build/kit/asap7]
set sdc       [setting SYNTH_SDC constraints/$top.func.sdc]
set out       [setting SYNTH_OUT build/synth]

set_thread_count $threads
file mkdir $out

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The strings of a top-level list in a JSON file, such as "files".
proc json_list {file key} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set depth 0
    set at 0
    while {$at < [string length $text]} {
        set char [string index $text $at]
        if {$char eq "\""} {
            regexp -start $at {"((?:[^"\\]|\\.)*)"} $text whole word
            set after [expr {$at + [string length $whole]}]
            if {$depth == 1 && $word eq $key
                    && [regexp {^\s*:\s*\[([^\]]*)\]} [string range $text $after end] -> body]} {
                return [lmap {- item} [regexp -all -inline {"([^"]*)"} $body] {set item}]
            }
            set at $after
            continue
        }
        if {$char in {"\{" "\["}} {
            incr depth
        } elseif {$char in {"\}" "\]"}} {
            incr depth -1
        }
        incr at
    }
    return {}
}

set files    $argv
set includes {}
set macros   {fakeram_256x128 fakeram7_64x256}
if {[file exists design.json]} {
    set files    [json_list design.json files]
    set includes [json_list design.json inc]
    set macros   [json_list design.json macros]
}
if {![llength $files]} {
    error "synth.tcl: no RTL files, neither in design.json nor on the command line"
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

source $kit/liberty.tcl
source $kit/cells.tcl

# RVT first, since the first library sets the units (ps, fF); macros last.
foreach file [concat $kit_liberty(SS,RVT) $kit_liberty(SS,LVT)] {
    read_liberty $file
}
set macro_libs [setting MACRO_LIBS [lmap macro $macros {string cat $kit_macro_dir/$macro.lib}]]
foreach file $macro_libs {
    read_liberty $file
}

read_lef -tech $kit_tech_lef
read_lef -library [list $kit_cell_lef(RVT) $kit_cell_lef(LVT)]
source $kit/layer_rc.tcl

# The kit's list covers every threshold; those not read here pass quietly.
set_dont_use -quiet $kit_cells_synthesis

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, so that the RTL check and the
# equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# NUM_CELLS is taken from the RTL unless a trial run names another value.
set read_options [list -top $top]
if {$num_cells ne ""} {
    lappend read_options -parameter NUM_CELLS=$num_cells
} else {
    set num_cells "RTL default"
}
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options $files
link_design $top

# Clock gates stand only behind their wrapper; an always-enabled one would
# be removed without this.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -effort $effort -stages $out/stages
write_netlist $out/$top.synth.v

report_results          > $out/$top.synth.results.txt
report_cell_usage       > $out/$top.synth.cells.txt
report_checks -path_count 20 -format end > $out/$top.synth.paths.txt
report_estimate         > $out/$top.synth.estimate.txt

# ---------------------------------------------------------------------------
# Cell counts
# ---------------------------------------------------------------------------

set channel [open $out/$top.synth.v]
set netlist [read $channel]
close $channel

set counts [dict create total 0 buffers 0 ties 0 inverters 0 flops 0 clock_gates 0 macros 0]
foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(} $netlist] {
    if {$master in $macros} {
        dict incr counts macros
        continue
    }
    if {![string match *_ASAP7_75t_* $master]} continue
    dict incr counts total
    switch -glob -- $master {
        BUF* - HB*     { dict incr counts buffers }
        TIE*           { dict incr counts ties }
        INV* - CKINV*  { dict incr counts inverters }
        DFF* - SDF*    { dict incr counts flops }
        ICG*           { dict incr counts clock_gates }
    }
}

set summary [open $out/$top.synth.counts.txt w]
puts $summary [format "%-28s %s" top $top]
puts $summary [format "%-28s %s" NUM_CELLS $num_cells]
puts $summary [format "%-28s %d" cells [dict get $counts total]]
puts $summary [format "%-28s %d" "cells without buffers, ties" \
    [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]]
foreach kind {buffers ties inverters flops clock_gates macros} {
    puts $summary [format "%-28s %d" $kind [dict get $counts $kind]]
}
set channel [open $out/$top.synth.results.txt]
set results [read $channel]
close $channel
regexp -line {^area\s+(\S+)} $results -> area
regexp -line {^worst slack\s+(\S+)} $results -> slack
puts $summary [format "%-28s %s" "area um2" $area]
puts $summary [format "%-28s %s" "worst setup slack ps" $slack]
close $summary
