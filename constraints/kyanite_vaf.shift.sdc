# ============================================================================
# kyanite_vaf.shift.sdc    Scan shift constraints of the top level
# ============================================================================

# Times in ps, capacitances in fF
set_cmd_units -time ps -capacitance fF

# Scan enable held high in shift mode, so that every flop takes its chain
# input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_mem -period 5000 -waveform {0 2500} [get_ports clk_mem]
create_clock -name clk_shd -period 5000 -waveform {0 2500} [get_ports clk_shd]

set_clock_uncertainty -setup 20 [get_clocks clk_mem]
set_clock_uncertainty -setup 25 [get_clocks clk_shd]
set_clock_uncertainty -hold  8  [get_clocks {clk_mem clk_shd}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The top's timing views are written with writing_timing_views set, and then
# leave out the port drivers, because the chip's own cells drive the pins and
# a driver here would be counted into every arc of the view.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Crossings between clk_mem and clk_shd
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift mode, and the chains never mix them.
# Paths between the clocks end on the synchronizers as in functional mode, so
# they keep the functional bound of one clk_mem period and no hold check.

# The same bound from clk_shd into clk_mem.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_shd] -to [get_clocks clk_mem]
set_false_path -hold                    -from [get_clocks clk_shd] -to [get_clocks clk_mem]

# ----------------------------------------------------------------------------
# Port budgets of the scan tester, counted from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set mem_clock [at_mean_arrival clk_mem]
set shd_clock [at_mean_arrival clk_shd]

# Index and configuration stream (clk_mem)
set idx_inputs  [get_ports {idx_valid idx_kind* idx_count* idx_data*}]
set idx_outputs [get_ports idx_ready]
set_input_delay  {*}$mem_clock -max 2000 $idx_inputs
set_input_delay  {*}$mem_clock -min 0    $idx_inputs
set_output_delay {*}$mem_clock -max 2000 $idx_outputs
set_output_delay {*}$mem_clock -min 0    $idx_outputs

# AXI4 read port to the L2 (clk_mem)
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp*}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_rready}]
set_input_delay  {*}$mem_clock -max 2000 $axi_inputs
set_input_delay  {*}$mem_clock -min 0    $axi_inputs
set_output_delay {*}$mem_clock -max 2000 $axi_outputs
set_output_delay {*}$mem_clock -min 0    $axi_outputs

# Position stream to the binner (clk_mem)
set pos_inputs  [get_ports pos_ready]
set pos_outputs [get_ports {pos_valid pos_mask* pos_data*}]
set_input_delay  {*}$mem_clock -max 2000 $pos_inputs
set_input_delay  {*}$mem_clock -min 0    $pos_inputs
set_output_delay {*}$mem_clock -max 2000 $pos_outputs
set_output_delay {*}$mem_clock -min 0    $pos_outputs

# Varying credit links to the shader cores (clk_shd)
set vry_inputs  [get_ports vry*_credit]
set vry_outputs [get_ports {vry*_valid vry*_data*}]
set_input_delay  {*}$shd_clock -max 2000 $vry_inputs
set_input_delay  {*}$shd_clock -min 0    $vry_inputs
set_output_delay {*}$shd_clock -max 2000 $vry_outputs
set_output_delay {*}$shd_clock -min 0    $vry_outputs

# Resets, each synchronous to its own clock
set_input_delay  {*}$mem_clock -max 2000 [get_ports rst_mem_n]
set_input_delay  {*}$mem_clock -min 0    [get_ports rst_mem_n]
set_input_delay  {*}$shd_clock -max 2000 [get_ports rst_shd_n]
set_input_delay  {*}$shd_clock -min 0    [get_ports rst_shd_n]

# Scan ports: chains 0 to 29 hold clk_mem registers, chains 30 and 31 the
# clk_shd ones, and the enable reaches both clocks.
set scan_mem_inputs  [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]
    scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]}]
set scan_mem_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
    scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]}]
set scan_shd_inputs  [get_ports {scan_in[30] scan_in[31]}]
set scan_shd_outputs [get_ports {scan_out[30] scan_out[31]}]
set_input_delay  {*}$mem_clock -max 2000 $scan_mem_inputs
set_input_delay  {*}$mem_clock -min 0    $scan_mem_inputs
set_output_delay {*}$mem_clock -max 2000 $scan_mem_outputs
set_output_delay {*}$mem_clock -min 0    $scan_mem_outputs
set_input_delay  {*}$shd_clock -max 2000 $scan_shd_inputs
set_input_delay  {*}$shd_clock -min 0    $scan_shd_inputs
set_output_delay {*}$shd_clock -max 2000 $scan_shd_outputs
set_output_delay {*}$shd_clock -min 0    $scan_shd_outputs
set_input_delay  {*}$mem_clock -max 2000 [get_ports scan_en]
set_input_delay  {*}$mem_clock -min 0    [get_ports scan_en]
set_input_delay  {*}$shd_clock -max 2000 [get_ports scan_en] -add_delay
set_input_delay  {*}$shd_clock -min 0    [get_ports scan_en] -add_delay
