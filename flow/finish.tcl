# ============================================================================
# finish.tcl    Fillers, final views and parasitics of one level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The top finishes from its ECO stage, the slice from routing.
set source_stage route
if {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne ""} {
    set source_stage $::env(FINISH_FROM)
}
load_stage $source_stage
set ::clock_tree_built 1
load_constraints
run_hook finish

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $kit(fill_cells)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Database, DEF, netlist and constraints
# ----------------------------------------------------------------------------

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF is the same
# extraction; the corners differ in their Liberty only.
extract_parasitics -ext_model_file $kit(rcx_rules)
foreach spef_corner {slow typical fast} {
    write_spef $results/final_$spef_corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $results/reports
file mkdir $reports
read_spef $results/final_slow.spef
clock_slack $reports/final_clocks.csv
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold.rpt
report_tns -digits 1 > $reports/final_tns.rpt
report_wns -digits 1 >> $reports/final_tns.rpt
report_worst_slack -min -digits 1 >> $reports/final_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area > $reports/final_area.rpt
vt_mix $reports/final_vt.csv
