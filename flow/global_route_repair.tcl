# ---------------------------------------------------------------------------
# global_route_repair.tcl : slew, setup and hold repair after global route
# ---------------------------------------------------------------------------

# Hold repair at global route comes after the stock slew repair. Its delay
# cells stand at the driver's end of long nets, so some that drive SRAM
# inputs across the die broke the slew limit (up to 499 ps for 320). Slew
# and capacitance are repaired again, then hold, then slew once more, since
# the second hold repair left one delay cell at 386 ps; the moved cells are
# routed again after each step.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# Setup aims the block's target above the stage margin (config.mk), as
# at the tree stage; the stock repair before this hook stops at the margin.
estimate_parasitics -global_routing
set stage_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) [expr {$stage_margin + $::env(SETUP_TARGET)}]
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental
set ::env(SETUP_SLACK_MARGIN) $stage_margin

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

# scan_en is held at 0 in the functional constraints, so slew repair passed
# over its buffer tree, where one net of 16 loads read 341 ps at sign-off.
# The case is lifted for the last slew repair.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

# Shift mode times scan_en from the mean clock arrival with a minimum input
# delay of 0, and its tree reached one scan enable 12 to 16 ps early for
# hold at sign-off, a check that the functional constraints never make. The
# same hold check is made here with the case lifted, and repaired.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
