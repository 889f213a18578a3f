# ---------------------------------------------------------------------------
# stage_export.tcl : stage layout and its parasitic estimate
# ---------------------------------------------------------------------------

# Runs in the flow's engine, which alone reads the stage databases and
# holds the global routes. The layout leaves as DEF, and the stage's own
# estimate with the kit's layer RC leaves as SPEF, for timing elsewhere.

if {[catch {

foreach name {MEASURE_KIT MEASURE_ODB MEASURE_ESTIMATE MEASURE_DEF MEASURE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set kit $::env(MEASURE_KIT)
foreach file [list $::env(MEASURE_ODB) $kit/liberty.tcl $kit/layer_rc.tcl $kit/global_route_rc.tcl] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
if {$::env(MEASURE_ESTIMATE) ni {placement global_routing}} {
    error "estimate '$::env(MEASURE_ESTIMATE)' unknown"
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

source $kit/liberty.tcl
foreach library [concat $kit_liberty(SS,RVT) $kit_liberty(SS,LVT) $kit_liberty(SS,SLVT)] {
    read_liberty $library
}
read_db $::env(MEASURE_ODB)

# Macros take the Liberty of the same name from the kit's macro folder.
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![info exists macro([$master getName])]} {
        set macro([$master getName]) $kit_macro_dir/[$master getName].lib
        read_liberty $macro([$master getName])
    }
}

write_def $::env(MEASURE_DEF)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

source $kit/layer_rc.tcl
if {$::env(MEASURE_ESTIMATE) eq "global_routing"} {
    source $kit/global_route_rc.tcl
}
estimate_parasitics -$::env(MEASURE_ESTIMATE) -spef_file $::env(MEASURE_SPEF)

foreach file [list $::env(MEASURE_DEF) $::env(MEASURE_SPEF)] {
    if {![file exists $file] || [file size $file] == 0} {
        error "$file not written"
    }
}

} message]} {
    puts "stage_export: FAIL $message"
    exit 1
}
