# ---------------------------------------------------------------------------
# gadulka_cse.func.sdc : functional mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# One file serves both speed grades. The core clock's period is the 1.0 GHz
# grade's 1000 ps unless the run names another in CLK_PERIOD_PS, as a Tcl
# variable (the 1.25 GHz grade's sign-off configuration sets it for each
# mode) or in the environment (its synthesis and layout). The port budgets
# stay in picoseconds at both grades; the scan ports' share, the reset
# wire's bound and the crossings' bound follow the period.
if {[info exists ::CLK_PERIOD_PS]} {
    set core_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set core_period $::env(CLK_PERIOD_PS)
} else {
    set core_period 1000
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name fclk -period 2500 [get_ports fclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold  10 [get_clocks fclk]

# Scan shift is timed in a mode of its own, so the enable is held low here
# and only the functional paths through the scan multiplexers are timed.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays carry
# twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# ---------------------------------------------------------------------------
# clk: integrator input
# ---------------------------------------------------------------------------

set in_inputs  [get_ports {in_valid in_data[*] in_keep[*] in_last}]
set in_outputs [get_ports in_ready]

set_input_delay  {*}$core -max 400 $in_inputs
set_input_delay  {*}$core -min   0 $in_inputs
set_output_delay {*}$core -max 400 $in_outputs
set_output_delay {*}$core -min   0 $in_outputs

# ---------------------------------------------------------------------------
# clk: force pipeline output
# ---------------------------------------------------------------------------

set fp_inputs  [get_ports fp_ready]
set fp_outputs [get_ports {fp_valid fp_data[*] fp_keep[*] fp_first[*] fp_cell[*] fp_last}]

set_input_delay  {*}$core -max 500 $fp_inputs
set_input_delay  {*}$core -min   0 $fp_inputs
set_output_delay {*}$core -max 500 $fp_outputs
set_output_delay {*}$core -min   0 $fp_outputs

# ---------------------------------------------------------------------------
# clk: migration egress
# ---------------------------------------------------------------------------

set eg_inputs  [get_ports eg_ready]
set eg_outputs [get_ports {eg_valid eg_data[*] eg_face[*]}]

set_input_delay  {*}$core -max 550 $eg_inputs
set_input_delay  {*}$core -min   0 $eg_inputs
set_output_delay {*}$core -max 550 $eg_outputs
set_output_delay {*}$core -min   0 $eg_outputs

# ---------------------------------------------------------------------------
# clk: scan chains 0 to 14, 30% of the period
# ---------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set scan_share [expr {0.3 * $core_period}]
set_input_delay  {*}$core -max $scan_share [get_ports $core_scan_in]
set_input_delay  {*}$core -min   0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_share [get_ports $core_scan_out]
set_output_delay {*}$core -min   0 [get_ports $core_scan_out]

# ---------------------------------------------------------------------------
# clk: core reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-flop synchronizer next to its pin.
# Half a core period keeps that wire short and leaves the rest to resolution.
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no hold relation to the clock it enters.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# fclk: AHB-Lite slave, reset included
# ---------------------------------------------------------------------------

set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$fabric -max 1100 $ahb_inputs
set_input_delay  {*}$fabric -min    0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min    0 $ahb_outputs

# hresetn also forces hreadyout and hresp through a gate each. Those two
# paths are timed port to port within the same budgets, which leave them
# the 225 ps of the period that the bus does not use.

# ---------------------------------------------------------------------------
# fclk: scan chain 15, 30% of the period
# ---------------------------------------------------------------------------

set_input_delay  {*}$fabric -max 750 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min   0 [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# clk and fclk: configuration and status handshakes
# ---------------------------------------------------------------------------

set core_registers   [all_registers -clock clk]
set fabric_registers [all_registers -clock fclk]

# The status bundle, the configuration acknowledge and the set request cross
# to fclk, held under four-phase handshakes or as levels, each through a
# two-flop synchronizer. One core period, well inside an fclk period, lets a
# bundle settle before its request has passed the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $fabric_registers

# The configuration bundle and the status acknowledge cross back. Their
# request needs two core edges to pass its synchronizer, so one core period
# bounds the bundle's skew against it.
set_max_delay $core_period -ignore_clock_latency -from $fabric_registers -to $core_registers

# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from $core_registers -to $fabric_registers

# Nor between fclk and clk in the other direction, for the same reason.
set_false_path -hold -from $fabric_registers -to $core_registers
