# ---------------------------------------------------------------------------
# gadulka_cse.shift.sdc : scan shift mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name fclk -period 10000 [get_ports fclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold  10 [get_clocks fclk]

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
# clk: data ports, scan chains 0 to 14 and the scan enable, 30% of the period
# ---------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat {
    in_valid in_data[*] in_keep[*] in_last fp_ready eg_ready scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {
    in_ready fp_valid fp_data[*] fp_keep[*] fp_first[*] fp_cell[*] fp_last
    eg_valid eg_data[*] eg_face[*]} $core_scan_out]]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

# ---------------------------------------------------------------------------
# clk: core reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-flop synchronizer next to its pin.
# The bound is the 1.0 GHz grade's functional one. The 1.25 GHz grade's
# functional bound of 400 ps is tighter, so a layout of either grade meets it.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no hold relation to the clock it enters.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# fclk: AHB-Lite slave and scan chain 15, 30% of the period
# ---------------------------------------------------------------------------

set fabric_inputs  [get_ports {
    hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]

set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min    0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min    0 $fabric_outputs

# ---------------------------------------------------------------------------
# clk and fclk: configuration and status handshakes
# ---------------------------------------------------------------------------

set core_registers   [all_registers -clock clk]
set fabric_registers [all_registers -clock fclk]

# The handshakes are those of the functional mode. The tester's clocks
# keep no phase relation, so the crossings keep the functional bound.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $fabric_registers

# The configuration bundle and acknowledge cross back under the same bound.
set_max_delay 1000 -ignore_clock_latency -from $fabric_registers -to $core_registers

# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from $core_registers -to $fabric_registers

# Nor between fclk and clk in the other direction, for the same reason.
set_false_path -hold -from $fabric_registers -to $core_registers
