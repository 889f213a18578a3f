# ---------------------------------------------------------------------------
# port_slack.tcl : setup and hold slack of every port
# ---------------------------------------------------------------------------

if {[catch {

foreach name {SLACK_LIBS SLACK_NETLIST SLACK_TOP SLACK_SDC SLACK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
foreach file [concat $::env(SLACK_LIBS) $::env(SLACK_NETLIST) $::env(SLACK_SDC) $spef] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

# Design
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
if {$spef ne ""} {
    read_spef $spef
}
read_sdc $::env(SLACK_SDC)

# Slack table
# A port's slack is that of the worst path from an input or to an output.
# Clock ports time the paths inside the block and are not listed.
proc port_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set ports {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $sources} {
        lappend ports [get_full_name $port]
    }
}
set ports [lsort $ports]
set table [open $::env(SLACK_TABLE).new w]
puts $table "# port slack (ps) of $::env(SLACK_TOP), [llength $ports] ports: port setup hold"
foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    puts $table "$name [port_slack $port $direction max] [port_slack $port $direction min]"
}
close $table
file rename -force $::env(SLACK_TABLE).new $::env(SLACK_TABLE)
puts "port_slack: [llength $ports] ports of $::env(SLACK_TOP)"

} message]} {
    puts "port_slack: FAIL $message"
    exit 1
}
