# ============================================================================
# scan_shift.tcl    Scan chains traced in a netlist, and their testbench
# ============================================================================

# Run by the router with KIT, LEVEL, NETLISTS (the level's netlist first, the
# slice's after it at the top) and OUT in the environment. Traces every chain
# from scan_in to scan_out, writes its length and inversion to
# OUT/scan_chains.csv and a shift testbench to OUT/scan_shift_tb.sv. A chain
# that forks, stops, loops, mixes clocks or ends elsewhere fails here.

proc fail {message} {
    puts "scan_shift FAIL $::env(LEVEL): $message"
    exit 1
}

foreach name {KIT LEVEL NETLISTS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
set chain_clocks(kyanite_vaf_slice) {clk_mem clk_mem clk_mem clk_shd}
set chain_clocks(kyanite_vaf)       [concat [lrepeat 30 clk_mem] [lrepeat 2 clk_shd]]

# Longest chain, and the spread of the lengths of one clock's chains
set chain_length_limit 2000
set chain_spread_limit 0.10
if {![info exists chain_clocks($level)]} {
    fail "unknown level"
}
foreach netlist $::env(NETLISTS) {
    if {![file readable $netlist]} {
        fail "cannot read $netlist"
    }
}

# Compared bits of each chain once its own content has come out
set compared_bits 256

if {[catch {

source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                foreach input {CLK A} {
                    set pin [[$driver getInst] findITerm $input]
                    if {$pin ne "NULL"} {
                        set next [$pin getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs of flops and output ports reached from a net through buffers
# and inverters, each with the number of inverters on the way. Repair after
# routing may put a clock inverter (CKINVDC) into a chain.
proc chain_sinks {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverters]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverters]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
                set step [expr {$kind in {INV CKINV} ? 1 : 0}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet] [expr {$inverters + $step}]
                    }
                }
            }
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops $inst ""
    }
}
if {[dict size $flops] == 0} {
    fail "the netlist holds no scan flops"
}

set chains {}
set clock_lengths {}
foreach clock $chain_clocks($level) bit [lsearch -all $chain_clocks($level) *] {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$bit\] is not connected"
    }
    set net [$bterm getNet]
    set length 0
    set inverters 0
    set last ""
    while {1} {
        set sinks [chain_sinks $net]
        set steps [lsearch -all -inline -index 0 $sinks flop]
        set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $sinks port] scan_out*]
        if {[llength $steps] == 0 && [llength $ports] == 1} {
            lassign [lindex $ports 0] kind end last_inverters
            incr inverters $last_inverters
            break
        }
        if {[llength $steps] != 1} {
            fail "chain $bit forks or stops after $length flops ([llength $steps] scan inputs follow)"
        }
        lassign [lindex $steps 0] kind inst step_inverters
        if {[dict get $flops $inst] ne ""} {
            fail "chain $bit reaches [$inst getName], which chain [dict get $flops $inst] holds"
        }
        dict set flops $inst $bit
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $clock} {
            fail "chain $bit holds [$inst getName] on '$root', not on $clock"
        }
        incr length
        set last [$inst getName]
        incr inverters [expr {$step_inverters + 1}]
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$bit\]"} {
        fail "chain $bit ends at $end"
    }
    if {[string match *stage_first* $last]} {
        fail "chain $bit ends on the synchronizer stage $last"
    }
    if {$length > $chain_length_limit} {
        fail "chain $bit holds $length flops, over $chain_length_limit"
    }
    dict lappend clock_lengths $clock $length
    lappend chains [list $bit $clock $length [expr {$inverters % 2}]]
}

dict for {clock clock_chains} $clock_lengths {
    set shortest [tcl::mathfunc::min {*}$clock_chains]
    set longest [tcl::mathfunc::max {*}$clock_chains]
    if {$longest - $shortest > $chain_spread_limit * $shortest} {
        fail "the $clock chains hold $shortest to $longest flops, more than [expr {round(100 * $chain_spread_limit)}]% apart"
    }
}

set idle [llength [lsearch -all -exact [dict values $flops] ""]]
if {$idle} {
    fail "$idle of [dict size $flops] scan flops are on no chain"
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

file mkdir $::env(OUT)
set channel [open $::env(OUT)/scan_chains.csv w]
puts $channel "chain,clock,flops,inverting"
foreach chain $chains {
    puts $channel [join $chain ,]
}
close $channel

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Ports of the level by bus, each bus counted from bit 0
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || [dict get $widths $name] <= $bit} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [$bterm getIoType]
}

set connections {}
dict for {name direction} $directions {
    switch -- $name {
        clk_mem  -
        clk_shd  -
        scan_in  -
        scan_out { lappend connections ".$name\($name\)" }
        scan_en  { lappend connections ".scan_en(1'b1)" }
        default {
            if {$direction eq "INPUT"} {
                lappend connections ".$name\('0\)"
            } else {
                lappend connections ".$name\(\)"
            }
        }
    }
}

set count [llength $chains]
set lengths [join [lmap chain $chains { lindex $chain 2 }] {, }]
set inverting [join [lmap chain $chains { lindex $chain 3 }] {, }]
set on_shd [join [lmap chain $chains { expr {[lindex $chain 1] eq "clk_shd"} }] {, }]
set ports [join $connections ",\n        "]
set length_list [join [lmap chain $chains { lindex $chain 2 }] {, }]

set channel [open $::env(OUT)/scan_shift_tb.sv w]
puts $channel [subst -nocommands {// Written by scripts/scan_shift.tcl for $level
`timescale 1ps/1ps

module scan_shift_tb;

    localparam int CHAINS = $count;
    localparam int COMPARED = $compared_bits;
    localparam int LENGTH [CHAINS] = '{$lengths};
    localparam bit INVERTING [CHAINS] = '{$inverting};
    localparam bit ON_SHD [CHAINS] = '{$on_shd};

    logic clk_mem = 1'b0;
    logic clk_shd = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Both clocks shift at 200 MHz. clk_shd lags by a quarter period, so a
    // clk_shd flop behind a clk_mem flop would take its new value and
    // shorten the chain.
    always #2500 clk_mem = ~clk_mem;
    initial begin
        #1250;
        forever #2500 clk_shd = ~clk_shd;
    end

    $level dut (
        $ports
    );

    int errors [CHAINS];
    int checked [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire clock = ON_SHD[chain] ? clk_shd : clk_mem;
        bit sent [\$];
        int cycle = 0;

        // Each bit is driven after a falling edge and taken at the next
        // rising one, so it leaves the chain LENGTH falling edges later.
        always @(negedge clock) begin
            if (cycle >= LENGTH[chain] && checked[chain] < COMPARED) begin
                if (scan_out[chain] !== (sent[cycle - LENGTH[chain]] ^ INVERTING[chain])) begin
                    if (errors[chain] < 5) begin
                        \$display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                                 scan_out[chain], sent[cycle - LENGTH[chain]] ^ INVERTING[chain]);
                    end
                    errors[chain]++;
                end
                checked[chain]++;
            end
            sent.push_back(1'(\$urandom));
            scan_in[chain] <= sent[cycle];
            cycle++;
        end
    end

    initial begin
        int failed;
        while (checked.sum() < CHAINS * COMPARED) begin
            @(negedge clk_mem);
        end
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            \$display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, LENGTH[chain],
                     INVERTING[chain] ? "inverting" : "not inverting", errors[chain], COMPARED);
            if (errors[chain] > 0) begin
                failed++;
            end
        end
        if (failed > 0) begin
            \$display("scan_shift FAIL $level: %0d of %0d chains do not shift their length", failed, CHAINS);
            \$error("scan chains broken");
        end else begin
            \$display("scan_shift PASS $level: %0d chains of %0s flops shift exactly their length", CHAINS,
                     "$length_list");
        end
        \$finish;
    end

endmodule}]
close $channel

} message]} {
    fail "the trace stopped: $message"
}
puts "scan_shift: $level chains of $length_list flops traced"
