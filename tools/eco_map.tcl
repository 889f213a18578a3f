# ---------------------------------------------------------------------------
# eco_map.tcl : gatesyn mapping of an ECO cone onto spare cells
# ---------------------------------------------------------------------------
#
# gatesyn tools/eco_map.tcl, with ECO_CONE, ECO_MAPPED, ECO_CELLS and KIT_OUT

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_map.tcl: $name is not set"
    }
    return $::env($name)
}

set cone   [setting ECO_CONE]
set mapped [setting ECO_MAPPED]
set spares [setting ECO_CELLS]
set kit    [setting KIT_OUT]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Spare cells are RVT, so only that library is read.
source $kit/liberty.tcl
foreach file $kit_liberty(SS,RVT) {
    read_liberty $file
}

set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $spares} {
        lappend barred $name
    }
}
set_dont_use $barred

read_rtl -top eco_patch $cone
link_design eco_patch

# No clock, so the cone is built for area: the fewest spares.
synthesize -effort high -goal area
write_netlist $mapped
report_cell_usage
