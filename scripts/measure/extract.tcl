# ---------------------------------------------------------------------------
# extract.tcl : routed layout extraction with the platform rules
# ---------------------------------------------------------------------------

if {[catch {

foreach name {MEASURE_KIT MEASURE_LEFS MEASURE_DEF MEASURE_RULES MEASURE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(MEASURE_KIT)/extract_rc.tcl $::env(MEASURE_LEFS) $::env(MEASURE_DEF) $::env(MEASURE_RULES)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

set_thread_count 4

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
read_def $::env(MEASURE_DEF)

# Cut resistances as sign-off sets them, since the rules hold none
source $::env(MEASURE_KIT)/extract_rc.tcl
foreach {cut ohms} $kit_cut_resistance {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(MEASURE_RULES)
write_spef $::env(MEASURE_SPEF)

if {![file exists $::env(MEASURE_SPEF)] || [file size $::env(MEASURE_SPEF)] == 0} {
    error "$::env(MEASURE_SPEF) not written"
}

} message]} {
    puts "extract: FAIL $message"
    exit 1
}
