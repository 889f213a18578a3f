# ---------------------------------------------------------------------------
# stage_slack.tcl : setup or hold slack of every endpoint
# ---------------------------------------------------------------------------

# Any error ends the run with exit 1, so a missing input never passes.
if {[catch {

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

foreach name {MEASURE_STAGE MEASURE_CHECK MEASURE_MODE MEASURE_KIT MEASURE_LEFS MEASURE_DEF MEASURE_SPEF
              MEASURE_SDC MEASURE_CLOCKS MEASURE_SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set stage       $::env(MEASURE_STAGE)
set check       $::env(MEASURE_CHECK)
set mode        $::env(MEASURE_MODE)
set kit         $::env(MEASURE_KIT)
set inputs      [concat $::env(MEASURE_LEFS) $::env(MEASURE_DEF) $::env(MEASURE_SPEF) \
                        $::env(MEASURE_SDC) $kit/liberty.tcl]
if {$::env(MEASURE_CLOCKS) ni {ideal propagated}} {
    error "clocks '$::env(MEASURE_CLOCKS)' unknown"
}
if {$check ni {setup hold}} {
    error "check '$check' unknown"
}
if {$mode ni {func shift}} {
    error "mode '$mode' unknown"
}
set path_nets [expr {[info exists ::env(MEASURE_PATH_NETS)] && $::env(MEASURE_PATH_NETS) ne ""}]
if {$path_nets && $check ne "setup"} {
    error "nets of the worst paths are taken from setup paths only"
}
foreach file $inputs {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------

source $kit/liberty.tcl
foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}

# Setup is judged at SS and hold at FF. Macros take the Liberty of the same
# name from the kit's macro folder, their one view for both corners.
set corner [dict get {setup SS hold FF} $check]
set libraries [concat $kit_liberty($corner,RVT) $kit_liberty($corner,LVT) $kit_liberty($corner,SLVT)]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            set file $kit_macro_dir/[$master getName].lib
            if {![file readable $file]} {
                error "no Liberty for macro [$master getName] in $kit_macro_dir"
            }
            lappend libraries $file
        }
    }
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(MEASURE_DEF)

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find from the parasitics in place, so the SPEF is
# read first. The constraints' port loads are timed only once the SPEF is
# read again.
read_spef $::env(MEASURE_SPEF)
if {$::env(MEASURE_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
source $::env(MEASURE_SDC)
read_spef $::env(MEASURE_SPEF)

# The functional constraints take the core period from CLK_PERIOD_PS, so
# the period in force goes into the table, where the comparison checks it.
set period [get_property [get_clocks clk] period]
puts [format "stage_slack: %s mode, clk period %g ps" $mode $period]

# A SPEF of another netlist leaves drivers without parasitics. Drivers of
# nets without loads (unused input ports and carry outputs) and tie cells,
# which have no input and never switch, need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
    error "no annotation counts in the parasitics report"
}
set unloaded 0
set ties     0
set missing  {}
foreach name $names {
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
        set inputs {}
    } else {
        set pin    [get_pins $name]
        set net    [get_nets -of_objects $pin]
        set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    }
    set loads [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {![llength $loads]} {
        incr unloaded
    } elseif {[string first / $name] > 0 && ![llength $inputs]} {
        incr ties
    } else {
        lappend missing $name
    }
}
if {[llength $names] != $count || [llength $missing] || $partial > 0} {
    error "drivers without parasitics from $::env(MEASURE_SPEF): $count ([llength $missing] switching with loads [lrange $missing 0 4]), $partial partly"
}
puts "stage_slack: parasitics on every switching driver with loads ($unloaded unloaded and $ties tie cells have none)"

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------

# Unconstrained endpoints carry an infinite slack and are left out.
set property [dict get {setup slack_max hold slack_min} $check]
set rows {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend rows [list [get_full_name $pin] $slack]
    }
}
if {![llength $rows]} {
    error "no constrained $check endpoint"
}

# One line an endpoint, worst first, in ps as the constraints are
set rows [lsort -real -index 1 $rows]
set out [open $::env(MEASURE_SLACKS).new w]
puts $out [format "# stage %s, %s slack (ps) of %d endpoints, %d in all, mode %s, clk period %g ps" \
    $stage $check [llength $rows] [llength [sta::endpoints]] $mode $period]
foreach row $rows {
    puts $out [format "%-60s %10.2f" {*}$row]
}
close $out
file rename -force $::env(MEASURE_SLACKS).new $::env(MEASURE_SLACKS)

# Nets of the worst paths, whose estimates the global-route table compares
# with extraction
if {$path_nets} {
    set nets [dict create]
    foreach row [lrange $rows 0 [expr {$::env(MEASURE_PATH_COUNT) - 1}]] {
        set endpoint [get_pins -quiet [lindex $row 0]]
        if {$endpoint eq ""} {
            set endpoint [get_ports [lindex $row 0]]
        }
        set path [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
        if {$path eq ""} {
            error "no path to [lindex $row 0]"
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} {
                set net [get_nets -quiet [get_full_name $pin]]
            } else {
                set net [get_nets -quiet -of_objects $pin]
            }
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    if {![dict size $nets]} {
        error "no nets on the worst paths"
    }
    set out [open $::env(MEASURE_PATH_NETS).new w]
    puts $out "# nets of the worst $::env(MEASURE_PATH_COUNT) setup paths at stage $stage: [dict size $nets]"
    puts $out [join [lsort [dict keys $nets]] \n]
    close $out
    file rename -force $::env(MEASURE_PATH_NETS).new $::env(MEASURE_PATH_NETS)
    puts "stage_slack: [dict size $nets] nets on the worst $::env(MEASURE_PATH_COUNT) paths"
}

# Worst path of each group, for the run records. The report runs in a
# scope of its own and swallows its errors, so its words are made here and
# an empty report fails.
set report [list report_checks -path_delay [dict get {setup max hold min} $check] -group_path_count 1 \
                -fields {fanout cap slew} -digits 1]
with_output_to_variable paths $report
if {[string trim $paths] eq ""} {
    error "no path report"
}
set out [open [file rootname $::env(MEASURE_SLACKS)].paths w]
puts $out $paths
close $out
puts [format "stage_slack: %s %s, %d endpoints, worst %.1f ps" $stage $check [llength $rows] [lindex $rows 0 1]]

} message]} {
    puts "stage_slack: FAIL $message"
    exit 1
}
