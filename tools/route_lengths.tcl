# ---------------------------------------------------------------------------
# route_lengths.tcl : wire length by layer of a global or detailed route
# ---------------------------------------------------------------------------

if {[catch {

foreach name {LENGTHS_KIND LENGTHS_INPUT LENGTHS_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set lefs [expr {[info exists ::env(LENGTHS_LEFS)] ? $::env(LENGTHS_LEFS) : ""}]
foreach file [concat $::env(LENGTHS_INPUT) $lefs] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

# Global routes come from the engine's database, detailed ones from DEF.
switch $::env(LENGTHS_KIND) {
    global {
        read_db $::env(LENGTHS_INPUT)
        with_output_to_variable text { report_wire_length -summary -global_route }
    }
    detailed {
        foreach lef $lefs {
            read_lef $lef
        }
        read_def $::env(LENGTHS_INPUT)
        with_output_to_variable text { report_wire_length -summary -detailed_route }
    }
    default { error "kind '$::env(LENGTHS_KIND)' unknown" }
}

# The summary by layer counts the routes' own segments. The per-net report
# adds one gcell to each global wire, so its totals are not used.
set out [open $::env(LENGTHS_TABLE).new w]
set count 0
foreach line [split $text \n] {
    if {[regexp {^(M\d+)\s+([0-9.]+)um\s+\d+%$} [string trim $line] -> layer length]} {
        puts $out "$layer $length"
        incr count
    }
}
close $out
if {!$count} {
    error "no layer lengths in the report:\n$text"
}
file rename -force $::env(LENGTHS_TABLE).new $::env(LENGTHS_TABLE)
puts "route_lengths: $::env(LENGTHS_KIND) route, $count layers"

} message]} {
    puts "route_lengths: FAIL $message"
    exit 1
}
