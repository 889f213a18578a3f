# ---------------------------------------------------------------------------
# paths.tcl : setup and hold of the patch's register inputs
# ---------------------------------------------------------------------------

foreach name {PATHS_LEFS PATHS_LIBS PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_PINS PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "paths: $name is not set"
        exit 1
    }
}

foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(PATHS_OUT) w]
puts $channel [format "%-40s %-5s %10s  %s" Endpoint Check "Slack ps" Startpoint]
foreach name $::env(PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts stderr "paths: no pin $name"
        exit 1
    }
    foreach {delay check} {max setup min hold} {
        set path [find_timing_paths -to $pin -path_delay $delay]
        if {$path eq ""} {
            puts stderr "paths: no $check path to $name"
            exit 1
        }
        set start [get_full_name [get_property $path startpoint]]
        puts $channel [format "%-40s %-5s %10.1f  %s" $name $check [get_property $path slack] $start]
    }
}
close $channel
