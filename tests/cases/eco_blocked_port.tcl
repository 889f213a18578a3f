# ---------------------------------------------------------------------------
# eco_blocked_port.tcl : routed database with one port pin obstructed
# ---------------------------------------------------------------------------
#
# Run in the flow's environment on 5_2_detailed_route.odb. An M6 obstruction
# is laid over the west half of the pin of fp_data[0] on the west edge, a
# short that no rerouting can mend, and the database is written as
# 5_2_blocked_port.odb. The ECO must end with exit status 1, and on the
# layout of run 23 it did so after two rounds:
#
#   eco: FAIL 3 real router markers left after 2 rounds:
#     Lef58EolKeepOut on M6, net:fp_data[0] obstruction:, at (0.000, 9.900) - (0.000, 9.920) um
#     Lef58EolKeepOut on M6, net:fp_data[0] obstruction:, at (0.000, 9.952) - (0.000, 9.972) um
#     Short on M6, net:fp_data[0] obstruction:, at (0.000, 9.920) - (0.100, 9.952) um
#
# With its database missing it fails as well:
#
#   eco: FAIL .../5_no_such_stage.odb does not exist

read_db $::env(RESULTS_DIR)/5_2_detailed_route.odb

set block [ord::get_db_block]
set port  [$block findBTerm {fp_data[0]}]
if {$port eq "NULL"} {
    puts stderr "eco_blocked_port: port fp_data\[0\] not found"
    exit 1
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [expr {[$box yMin] - 20}] \
    $middle [expr {[$box yMax] + 20}]

write_db $::env(RESULTS_DIR)/5_2_blocked_port.odb
