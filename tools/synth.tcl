# ============================================================================
# synth.tcl    gatesyn script for one level of Kyanite-VAF
# ============================================================================

# gatesyn tools/synth.tcl top=T kit=KIT sdc=SDC out=DIR [threads=N]
#         [param=NAME=VALUE] [blackbox=MODULE] [block_lib=LIB] FILES..

set options(threads)   4
set options(param)     {}
set options(blackbox)  {}
set options(block_lib) {}
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        if {$key in {param blackbox block_lib}} {
            lappend options($key) $value
        } else {
            set options($key) $value
        }
    } else {
        lappend sources $word
    }
}
foreach key {top kit sdc out} {
    if {![info exists options($key)]} {
        puts stderr "synth.tcl: $key= is missing"
        exit 2
    }
}

source $options(kit)
set top $options(top)
set out $options(out)
file mkdir $out
set_thread_count $options(threads)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner, LVT and SLVT; macro views go last, since the first file sets the
# time unit (ps) and the fakeram views are in ns.
read_liberty -dont_use $kit(dont_use) {*}$kit(libs_slow)
read_liberty {*}$kit(macro_libs)
foreach lib $options(block_lib) {
    read_liberty $lib
}
read_lef $kit(tech_lef) {*}$kit(cell_lefs) {*}$kit(macro_lefs)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach parameter $options(param) {
    lappend rtl_options -parameter $parameter
}
foreach module $options(blackbox) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# Registers pair by name with the RTL for the equivalence and reset checks,
# and none may hold its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ASAP7 has no flop with an enable pin, so each enabled register would need
# a multiplexer; groups of four bits or more get an ICG instead. The scan
# swap later ties the SE pin of every inferred gate to scan_en.
set clock_gate ICGx1_ASAP7_75t_L
unset_dont_use $clock_gate
set_clock_gating -cells $clock_gate -min_bits 4

link_design $top

# The instantiated ICG cells stay, also where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $options(sdc)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
