# ---------------------------------------------------------------------------
# timing_model.tcl : Liberty abstract of the ports at one corner
# ---------------------------------------------------------------------------

if {[catch {

foreach name {HANDOFF_ODB HANDOFF_CORNER HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIB HANDOFF_MODEL HANDOFF_TIMED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(HANDOFF_ODB) $::env(HANDOFF_LIBS) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
set corner $::env(HANDOFF_CORNER)
set top    gadulka_cse

# One corner a session, since with several loaded every view takes the
# slow corner's clock-to-output delays.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The driving cells are left out, since the model would count the clock
# port's driver into every arc.
set in [open $::env(HANDOFF_SDC)]
set constraints [read $in]
close $in
set undriven $::env(HANDOFF_MODEL).sdc
set out [open $undriven w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* $line]} {
        puts $out $line
    }
}
close $out
read_sdc $undriven

set written $::env(HANDOFF_MODEL).written
write_timing_model -library_name ${top}_$corner -cell_name $top $written

# ---------------------------------------------------------------------------
# Port arcs timed on the block
# ---------------------------------------------------------------------------

# The model's own search gave constraints up to 5.8 ps below the timer's
# report on paths through an adder's carry-to-sum arc, so every port is
# timed here again and the margin step raises whatever table lies below.
set port_clock [dict create]
foreach line [split $constraints \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
            $line -> direction clock port]} {
        dict set port_clock $port [list $direction $clock]
    }
}
if {[dict size $port_clock] == 0} {
    error "$::env(HANDOFF_SDC) delays no port"
}

# Ports are timed from their clock's edge at the clock port, as the arcs are.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set timed_inputs {}
set timed_outputs {}
dict for {port entry} $port_clock {
    lassign $entry direction clock
    if {$port eq "rst_n"} {
        continue
    }
    set object [get_ports $port]
    unset_${direction}_delay -clock [get_clocks $clock] $object
    set_${direction}_delay 0 -clock [get_clocks $clock] $object
    lappend timed_${direction}s $port
}
if {$timed_inputs eq "" || $timed_outputs eq ""} {
    error "no input or no output port to time"
}

# A tile's driver sees each port as a lumped load and so already counts
# its wire. Early paths are therefore timed with the wires of the data and
# clock ports taken as ideal, which leaves early arrivals in the abstract
# below those of flat timing instead of above them.
# Points between the table indices as well, where interpolation errs most
set clock_slews  {10 15 20 30 40}
set data_slews   {5 10 20 40 80}
set output_loads {0 3 7 10 15 20 25 30 40 60}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set wire_loads [dict create]
foreach port [concat $timed_inputs $clock_ports] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {$loads ne ""} {
        set_assigned_delay -net -min -from [get_ports $port] -to $loads 0
        dict set wire_loads $port $loads
    }
}

# A path end lives only until the next search, so its slack is read at once.
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {$paths eq ""} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc set_port_slew {port slew} {
    set_input_transition $slew [get_ports $port]
    if {[dict exists $::wire_loads $port]} {
        set_assigned_transition -min $slew [dict get $::wire_loads $port]
    }
}

set table [open $::env(HANDOFF_TIMED).new w]
puts $table "# port arcs of $top at $corner (ps, fF): port kind transition clock_slew data_slew_or_load value"

# Input constraints, derated
foreach clock_slew $clock_slews {
    foreach port $clock_ports {
        set_port_slew $port $clock_slew
    }
    foreach data_slew $data_slews {
        foreach port $timed_inputs {
            set_port_slew $port $data_slew
        }
        foreach port $timed_inputs {
            set period [get_property [get_clocks [lindex [dict get $port_clock $port] 1]] period]
            foreach transition {rise fall} {
                set setup [worst_slack -${transition}_from [get_ports $port] -path_delay max]
                set hold  [worst_slack -${transition}_from [get_ports $port] -path_delay min]
                if {$setup ne ""} {
                    puts $table [format "%s setup %s %g %g %.4f" $port $transition $clock_slew $data_slew \
                        [expr {$period - $setup}]]
                }
                if {$hold ne ""} {
                    puts $table [format "%s hold %s %g %g %.4f" $port $transition $clock_slew $data_slew [expr {-$hold}]]
                }
            }
        }
    }
}

# Clock-to-output delays, not derated
# The model writes these arcs without the block's derate, and the tile's
# derate reaches them as it does any cell arc. The tile's load is not known,
# so the outputs are timed over a range of loads.
unset_timing_derate
foreach clock_slew $clock_slews {
    foreach port $clock_ports {
        set_port_slew $port $clock_slew
    }
    foreach load $output_loads {
        set_load -pin_load $load [get_ports $timed_outputs]
        foreach port $timed_outputs {
            set period [get_property [get_clocks [lindex [dict get $port_clock $port] 1]] period]
            foreach transition {rise fall} {
                set late  [worst_slack -${transition}_to [get_ports $port] -path_delay max]
                set early [worst_slack -${transition}_to [get_ports $port] -path_delay min]
                if {$late ne ""} {
                    puts $table [format "%s late %s %g %g %.4f" $port $transition $clock_slew $load \
                        [expr {$period - $late}]]
                }
                if {$early ne ""} {
                    puts $table [format "%s early %s %g %g %.4f" $port $transition $clock_slew $load $early]
                }
            }
        }
    }
}
close $table
file rename -force $::env(HANDOFF_TIMED).new $::env(HANDOFF_TIMED)

# Header
set in [open $written]
set body [read $in]
close $in
set start [string first "library (" $body]
if {$start < 0} {
    error "$written holds no library"
}
set out [open $::env(HANDOFF_MODEL).new w]
puts $out "/* [file tail $::env(HANDOFF_LIB)] : timing abstract of $top at $corner, func mode."
puts $out "   Generated by scripts/handoff/timing_model.tcl from the routed layout, its"
puts $out "   extracted parasitics and the resolved func constraints without driving cells,"
puts $out "   with the tables that lay on the optimistic side of the block's own timing of"
puts $out "   its ports moved to it by scripts/handoff/liberty_margin.py. */"
puts -nonewline $out [string range $body $start end]
close $out
file delete $written $undriven
file rename -force $::env(HANDOFF_MODEL).new $::env(HANDOFF_MODEL)

} message]} {
    puts "timing_model: FAIL $message"
    exit 1
}
