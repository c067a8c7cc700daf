# ============================================================================
# place.tcl    Global and detailed placement of one level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage floorplan
load_constraints
routing_layers
run_hook place

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own.
buffer_ports -inputs
if {[info exists place(output_buffer,$level)]} {
    buffer_ports -outputs -buffer_cell $place(output_buffer,$level)
} else {
    buffer_ports -outputs
}

# Later repairs may not fold a port buffer into logic (pos_ready lost its
# buffer to a rebuilt OR2 in run r12).
# The scan ports are rewired by the stitching below.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match scan_* [$bterm getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[regexp {^(input|output)[0-9]+$} $name]} {
            lappend port_buffers $name
        }
    }
}
set port_buffers [lsort -unique $port_buffers]
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

global_placement -timing_driven -density $place(density,$level)

source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin,$level) {*}$tool_options(repair_design)
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Repair buffers and stitching changes need their supplies too
global_connect

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
clock_slack $reports/place_clocks.csv
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_wns -digits 1 >> $reports/place_tns.rpt
report_worst_slack -min -digits 1 >> $reports/place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
vt_mix $reports/place_vt.csv
run_hook place_report

# Congestion of a trial global route, for the record only; the database
# above stays as placed.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
