# ============================================================================
# reset_x.tcl    Testbench for unknown control outputs after reset
# ============================================================================

# Usage: tclsh scripts/reset_x.tcl LEVEL NETLIST OUT.sv
# Reads the ports of LEVEL from its netlist and writes a testbench that holds
# both resets for the specification's minimum length from an unknown start,
# then watches every handshake and status output of the level for X or Z.

lassign $argv level netlist out
if {$level ni {kyanite_vaf_slice kyanite_vaf} || $out eq ""} {
    puts "reset_x FAIL $level: usage LEVEL NETLIST OUT.sv"
    exit 1
}
if {![file readable $netlist]} {
    puts "reset_x FAIL $level: cannot read $netlist"
    exit 1
}

# Minimum reset length in cycles of both clocks, and cycles watched after it
set reset_cycles 16
set watched_cycles 256

# Periods in ps
set period(clk_mem) 714
set period(clk_shd) 909

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices "\\mmodule\\s+$level\\M" $text span]} {
    puts "reset_x FAIL $level: no module $level in $netlist"
    exit 1
}
set body [string range $text [lindex $span 0] [string first endmodule $text [lindex $span 0]]]

set ports {}
foreach {match direction range name} [regexp -all -inline -line \
        {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?\\?([A-Za-z_][\w$]*)\s*;} $body] {
    dict set ports $name [list $direction [string trim $range]]
}
if {![dict exists $ports clk_mem] || ![dict exists $ports scan_out]} {
    puts "reset_x FAIL $level: no clock or scan ports read from $netlist"
    exit 1
}

# Control outputs: every valid, ready and idle output. Link outputs run on
# clk_shd, the rest on clk_mem.
set controls {}
dict for {name port} $ports {
    if {[lindex $port 0] eq "output" && [regexp {(valid|ready|idle)$} $name]} {
        lappend controls $name
    }
}
if {![llength $controls]} {
    puts "reset_x FAIL $level: no control outputs found"
    exit 1
}

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

set declarations {}
set connections {}
dict for {name port} $ports {
    lassign $port direction range
    switch -glob -- $name {
        clk_mem - clk_shd - rst_mem_n - rst_shd_n {
            lappend connections ".$name\($name\)"
        }
        *ready {
            if {$direction eq "input"} {
                lappend connections ".$name\('1\)"
            } else {
                lappend declarations "wire $range $name;"
                lappend connections ".$name\($name\)"
            }
        }
        default {
            if {$direction eq "input"} {
                lappend connections ".$name\('0\)"
            } else {
                lappend declarations "wire $range $name;"
                lappend connections ".$name\($name\)"
            }
        }
    }
}

set watchers {}
set index 0
foreach name $controls {
    set clock [expr {[string match vry* $name] ? "clk_shd" : "clk_mem"}]
    lappend watchers [subst -nocommands {    always @(negedge $clock) begin
        if (released && \$isunknown($name)) begin
            if (unknown_cycles[$index] == 0) begin
                \$display("reset_x: $name is %b, %0d $clock cycles after reset", $name, cycles_$clock);
            end
            unknown_cycles[$index]++;
        end
    end}]
    incr index
}

set count [llength $controls]
set names [join [lmap name $controls { format {"%s"} $name }] {, }]
set name_list [join $controls {, }]
set declaration_text [join $declarations "\n    "]
set connection_text [join $connections ",\n        "]
set watcher_text [join $watchers "\n\n"]
set half_mem [expr {$period(clk_mem) / 2.0}]
set half_shd [expr {$period(clk_shd) / 2.0}]

set channel [open $out w]
puts $channel [subst -nocommands {// Written by scripts/reset_x.tcl for $level
`timescale 1ps/100fs

module reset_x_tb;

    localparam int RESET_CYCLES = $reset_cycles;
    localparam int WATCHED = $watched_cycles;
    localparam int CONTROLS = $count;
    localparam string NAMES [CONTROLS] = '{$names};

    logic clk_mem = 1'b0;
    logic clk_shd = 1'b0;
    logic rst_mem_n = 1'b0;
    logic rst_shd_n = 1'b0;
    $declaration_text

    always #$half_mem clk_mem = ~clk_mem;
    always #$half_shd clk_shd = ~clk_shd;

    $level dut (
        $connection_text
    );

    // Each reset is released after an edge of its own clock once both
    // clocks have sampled it low RESET_CYCLES times.
    int edges_clk_mem = 0;
    int edges_clk_shd = 0;
    int cycles_clk_mem = 0;
    int cycles_clk_shd = 0;
    bit released = 1'b0;
    int unknown_cycles [CONTROLS];

    always @(posedge clk_mem) begin
        edges_clk_mem <= edges_clk_mem + 1;
        if (!rst_mem_n && edges_clk_mem + 1 >= RESET_CYCLES && edges_clk_shd >= RESET_CYCLES) begin
            rst_mem_n <= 1'b1;
        end
        if (rst_mem_n) begin
            cycles_clk_mem <= cycles_clk_mem + 1;
        end
    end

    always @(posedge clk_shd) begin
        edges_clk_shd <= edges_clk_shd + 1;
        if (!rst_shd_n && edges_clk_shd + 1 >= RESET_CYCLES && edges_clk_mem >= RESET_CYCLES) begin
            rst_shd_n <= 1'b1;
        end
        if (rst_shd_n) begin
            cycles_clk_shd <= cycles_clk_shd + 1;
        end
    end

    // Watched from the first edge after either reset is released
    always @(posedge rst_mem_n or posedge rst_shd_n) begin
        released = 1'b1;
    end

$watcher_text

    initial begin
        int failed;
        string unknown;
        \$display("reset_x: watching %0d control outputs of $level:", CONTROLS);
        for (int index = 0; index < CONTROLS; index++) begin
            \$display("reset_x:   %0s", NAMES[index]);
        end
        while (cycles_clk_mem < WATCHED || cycles_clk_shd < WATCHED) begin
            @(negedge clk_mem);
        end
        failed = 0;
        unknown = "";
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_cycles[index] > 0) begin
                \$display("reset_x: %0s unknown in %0d cycles", NAMES[index], unknown_cycles[index]);
                unknown = {unknown, failed > 0 ? ", " : "", NAMES[index]};
                failed++;
            end
        end
        if (failed > 0) begin
            \$display("reset_x FAIL $level: %0s unknown after a %0d-cycle reset, of $name_list",
                     unknown, RESET_CYCLES);
            \$error("control outputs unknown after reset");
        end else begin
            \$display("reset_x PASS $level: $name_list known in every cycle of %0d clk_mem and %0d clk_shd cycles after a %0d-cycle reset",
                     WATCHED, WATCHED, RESET_CYCLES);
        end
        \$finish;
    end

endmodule}]
close $channel
