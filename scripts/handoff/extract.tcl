# ---------------------------------------------------------------------------
# extract.tcl : sign-off parasitics of the routed DEF per corner
# ---------------------------------------------------------------------------

if {[catch {

foreach name {HANDOFF_LEFS HANDOFF_DEF HANDOFF_RULES HANDOFF_SPEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_RULES)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

set_thread_count 4

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Cut resistances in ohms a cut, as sign-off sets them before it extracts.
# The technology LEF gives none.
foreach {layer ohms} {
    V0  0.0
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6  8.2
    V7  8.2
    V8  6.3
    V9  6.3
} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The rules hold one model, which sign-off extracts for every corner, so
# each corner's file holds the same extraction.
define_process_corner -ext_model_index 0 signoff
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

foreach spef $::env(HANDOFF_SPEFS) {
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} {
        error "$spef not written"
    }
}

} message]} {
    puts "extract: FAIL $message"
    exit 1
}
