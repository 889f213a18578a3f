# ---------------------------------------------------------------------------
# place_repair.tcl : placed timing repair in RVT and LVT, trial only
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set margin $::env(PLACE_REPAIR_MARGIN)
set out    $::env(PLACE_REPAIR_OUT)

# SLVT stays for the repairs after the tree.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $margin -sequence "unbuffer,sizeup,swap,buffer,clone,split"

with_output_to_variable worst {report_worst_slack -max -digits 1}
with_output_to_variable tns   {report_tns -max -digits 1}
puts "place_repair: [string trim $worst], [string trim $tns]"

# Every constrained endpoint with its worst setup slack at SS
set channel [open $out w]
foreach group {clk fclk} {
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -group_path_count 30000 -endpoint_path_count 1 \
            -format end -path_group $group
    }
    puts $channel $text
}
with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 -format end
}
puts $channel $text
close $channel

with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 60 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1
}
set channel [open $out.paths w]
puts $channel $paths
close $channel

# Clock-gating setup of each SRAM's own gate at SS
if {[info exists ::env(PLACE_REPAIR_GATES)]} {
    set channel [open $::env(PLACE_REPAIR_GATES) w]
    puts $channel [format "%-28s %-40s %9s  %s" sram "clock gate" "slack ps" startpoint]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set gate ""
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            utl::error FLW 66 "SRAM [$inst getName] has no clock gate of its own"
        }
        set path [lindex [find_timing_paths -to [sta::db_to_sta_pin [$gate findITerm ENA]] -path_delay max -corner slow] 0]
        if {$path eq ""} {
            utl::error FLW 67 "enable of clock gate [$gate getName] is not timed"
        }
        puts $channel [format "%-28s %-40s %9.1f  %s" [$inst getName] [$gate getName] \
                           [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    close $channel
}
