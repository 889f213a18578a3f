# ---------------------------------------------------------------------------
# clock_unjoined_sram.tcl : tree database with one SRAM clock pin off
# ---------------------------------------------------------------------------
#
# Run in the flow's environment on 4_cts.odb. Sorted bank 1's clock pin is
# taken off its net and the database is written as 4_cts_unjoined.odb. The
# clock report must fail on it, and did so on the first tree of the full
# design:
#
#   clock_report: FAIL SRAM u_sorted.bank1.ram has no clock net
#
# With its database missing it fails as well:
#
#   clock_report: FAIL .../4_no_such_stage.odb does not exist

read_db $::env(RESULTS_DIR)/4_cts.odb

set inst [[ord::get_db_block] findInst u_sorted.bank1.ram]
if {$inst eq "NULL"} {
    puts stderr "clock_unjoined_sram: u_sorted.bank1.ram not found"
    exit 1
}
[$inst findITerm clk] disconnect

write_db $::env(RESULTS_DIR)/4_cts_unjoined.odb
