# ============================================================================
# kyanite_vaf_slice.shift.sdc    Scan shift constraints of the slice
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

# The slice's timing views are written with writing_timing_views set, and then
# leave out the port drivers, because the top's own cells drive the pins and a
# driver here would be counted into every arc of the view.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file macros have a typical view only.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Crossings between clk_mem and clk_shd
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift mode, and the chains never mix them.
# Paths between the clocks end on the synchronizers as in functional mode, so
# they keep the functional bound of one clk_mem period and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_shd]
set_false_path -hold                    -from [get_clocks clk_mem] -to [get_clocks clk_shd]

# The same bound from clk_shd into clk_mem.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_shd] -to [get_clocks clk_mem]
set_false_path -hold                    -from [get_clocks clk_shd] -to [get_clocks clk_mem]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

# Every slice port meets a register just inside the slice, so the slice keeps
# 194 ps of a clk_mem cycle and 248 ps of a clk_shd cycle for its port buffer,
# wire and register, and the top gets the rest for its wires. Shift mode keeps
# the functional budgets, since the slice's ports face the top, not a tester.
source /opt/signoff/sdc.tcl
set mem_clock [at_mean_arrival clk_mem]
set shd_clock [at_mean_arrival clk_shd]

# Lookup channel (clk_mem)
set req_inputs  [get_ports {req_valid req_pass req_epoch req_current_epoch req_line* req_byte* req_cross req_format* req_count* req_inval}]
set req_outputs [get_ports {req_ready* req_idle}]
set_input_delay  {*}$mem_clock -max 500 $req_inputs
set_input_delay  {*}$mem_clock -min 0   $req_inputs
set_output_delay {*}$mem_clock -max 500 $req_outputs
set_output_delay {*}$mem_clock -min 0   $req_outputs

# Miss and fill channels (clk_mem)
set miss_outputs [get_ports {miss_valid miss_block* miss_id*}]
set fill_inputs  [get_ports {fill_valid fill_miss* fill_error fill_data*}]
set_output_delay {*}$mem_clock -max 500 $miss_outputs
set_output_delay {*}$mem_clock -min 0   $miss_outputs
set_input_delay  {*}$mem_clock -max 500 $fill_inputs
set_input_delay  {*}$mem_clock -min 0   $fill_inputs

# Binning results and returned places (clk_mem)
set res_outputs [get_ports {res_valid res_data*}]
set res_inputs  [get_ports res_credit*]
set_output_delay {*}$mem_clock -max 500 $res_outputs
set_output_delay {*}$mem_clock -min 0   $res_outputs
set_input_delay  {*}$mem_clock -max 500 $res_inputs
set_input_delay  {*}$mem_clock -min 0   $res_inputs

# Varying credit link (clk_shd)
set vry_inputs  [get_ports vry_credit]
set vry_outputs [get_ports {vry_valid vry_data*}]
set_input_delay  {*}$shd_clock -max 636 $vry_inputs
set_input_delay  {*}$shd_clock -min 0   $vry_inputs
set_output_delay {*}$shd_clock -max 636 $vry_outputs
set_output_delay {*}$shd_clock -min 0   $vry_outputs

# Reset branches from the top, each synchronous to its own clock. The
# rst_shd_n pin also feeds the synchronizer into clk_mem directly, so it
# carries the clk_mem budget: the crossing bound of 714 ps counts from the
# clk_shd edge and has to hold the pin's external delay too.
set_input_delay  {*}$mem_clock -max 500 [get_ports rst_mem_n]
set_input_delay  {*}$mem_clock -min 0   [get_ports rst_mem_n]
set_input_delay  {*}$shd_clock -max 500 [get_ports rst_shd_n]
set_input_delay  {*}$shd_clock -min 0   [get_ports rst_shd_n]

# Scan ports: chains 0 to 2 hold clk_mem registers, chain 3 the clk_shd ones,
# and the enable reaches both clocks.
set scan_mem_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_mem_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$mem_clock -max 500 $scan_mem_inputs
set_input_delay  {*}$mem_clock -min 0   $scan_mem_inputs
set_output_delay {*}$mem_clock -max 500 $scan_mem_outputs
set_output_delay {*}$mem_clock -min 0   $scan_mem_outputs
set_input_delay  {*}$shd_clock -max 636 [get_ports {scan_in[3]}]
set_input_delay  {*}$shd_clock -min 0   [get_ports {scan_in[3]}]
set_output_delay {*}$shd_clock -max 636 [get_ports {scan_out[3]}]
set_output_delay {*}$shd_clock -min 0   [get_ports {scan_out[3]}]
set_input_delay  {*}$mem_clock -max 500 [get_ports scan_en]
set_input_delay  {*}$mem_clock -min 0   [get_ports scan_en]
set_input_delay  {*}$shd_clock -max 636 [get_ports scan_en] -add_delay
set_input_delay  {*}$shd_clock -min 0   [get_ports scan_en] -add_delay
