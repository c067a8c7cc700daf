# ============================================================================
# scan_stitch.tcl    Scan chains by clock domain and location
# ============================================================================

# Run after global placement. Each chain holds one clock domain: the slice
# has three clk_mem chains and one clk_shd chain (scan_in/scan_out bits 0-2
# and 3), the top thirty and two (bits 0-29 and 30-31). Flops are ordered in
# a snake over the rows, so neighbours in a chain are neighbours on the die.
# SDFH has only QN, so every chain inverts. The chain lengths, counted through
# the slices at the top, go to RESULTS/scan_chains.csv.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a flop's clock pin, through ICGs and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_chain"]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

array set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend domain_flops($root) $inst
}
foreach root [array names domain_flops] {
    puts "scan: [llength $domain_flops($root)] flops on '$root'"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set row_height [expr {round(0.27 * $dbu)}]
proc snake_key {inst row_height} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

# Domain, first and last chain bit. At the top, each of the 24 clk_mem slice
# chains sits inside one of the chains 0-23, and the top's own flops fill
# every chain to the same length. Chain 30 takes the clk_shd chains of the
# west slices and chain 31 those of the east ones.
array set segments {}
array set segment_lengths {}
if {$level eq "kyanite_vaf_slice"} {
    set plan {{clk_mem 0 2} {clk_shd 3 3}}
} else {
    set plan {{clk_mem 0 29} {clk_shd 30 31}}

    # Lengths of the slice's own chains, from the slice's placement
    set source [open $::env(BLOCK_SCAN)]
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line ,] slice_bit slice_root slice_length
        set slice_chain_length($slice_bit) $slice_length
    }
    close $source

    set slice_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "kyanite_vaf_slice"
            && [regexp {g_slice\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
            dict set slice_insts $index $inst
        }
    }
    set position 0
    for {set index 0} {$index < 8} {incr index} {
        for {set chain 0} {$chain < 3} {incr chain} {
            lappend segments($position) [list [dict get $slice_insts $index] $chain]
            incr position
        }
    }
    foreach index {0 4 1 5} {
        lappend segments(30) [list [dict get $slice_insts $index] 3]
    }
    foreach index {2 6 3 7} {
        lappend segments(31) [list [dict get $slice_insts $index] 3]
    }
    foreach bit [array names segments] {
        set segment_lengths($bit) 0
        foreach segment $segments($bit) {
            incr segment_lengths($bit) $slice_chain_length([lindex $segment 1])
        }
    }
}

set table [open $results/scan_chains.csv w]
puts $table "chain,clock,flops"

foreach entry $plan {
    lassign $entry root first last
    if {![info exists domain_flops($root)]} {
        set domain_flops($root) {}
    }
    set keyed {}
    foreach inst $domain_flops($root) {
        lappend keyed [list {*}[snake_key $inst $row_height] $inst]
    }
    # lsort is stable: sort by x, then by row.
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }

    # Each chain's own flops make up its share of the domain, less the
    # slice chains that it passes.
    set chains [expr {$last - $first + 1}]
    set total [llength $ordered]
    for {set bit $first} {$bit <= $last} {incr bit} {
        if {![info exists segments($bit)]} {
            set segments($bit) {}
            set segment_lengths($bit) 0
        }
        incr total $segment_lengths($bit)
    }
    set from 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {$first + $chain}]
        set share [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        set own [expr {$share - $segment_lengths($bit)}]
        if {$own < 2} {
            error "scan: chain $bit on $root gets $own flops of its own"
        }
        set members [lrange $ordered $from [expr {$from + $own - 1}]]
        incr from $own

        # Slice chains go into the middle of a top chain, so that both ends
        # of it lie among the top's flops in the band, near the scan pins.
        if {[llength $segments($bit)] > 0} {
            set half [expr {[llength $members] / 2}]
            set members [concat [lrange $members 0 [expr {$half - 1}]] $segments($bit) \
                [lrange $members $half end]]
        }

        # A chain must not end on a synchronizer's first stage, and the
        # stages of a wide synchronizer lie side by side, so the last member
        # that is no first stage moves to the end.
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            set member [lindex $members $index]
            if {[llength $member] == 2 || ![string match *stage_first* [$member getName]]} {
                break
            }
        }
        if {$index >= 0 && $index < [llength $members] - 1} {
            set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        }
        if {[llength $members] == 0} {
            error "scan: chain $bit on $root has no member"
        }

        set net [port_net $block "scan_in\[$bit\]"]
        set position 0
        foreach member $members {
            incr position
            if {[llength $member] == 2} {
                lassign $member inst slice_bit
                set input [$inst findITerm "scan_in\[$slice_bit\]"]
                set output [$inst findITerm "scan_out\[$slice_bit\]"]
            } else {
                set inst $member
                set input [$inst findITerm SI]
                set output [$inst findITerm QN]
            }
            set old [$input getNet]
            if {$old ne "NULL"} {
                $input disconnect
                release_net $old
            }
            $input connect $net
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${bit}_link$position"]
                $output connect $net
            }
        }

        # The RTL ties scan_out low; the tie cell goes and the chain's last
        # member drives the port.
        set port [$block findBTerm "scan_out\[$bit\]"]
        set old [$port getNet]
        $port disconnect
        release_net $old
        $port connect $net
        set length [expr {[llength $members] - [llength $segments($bit)] + $segment_lengths($bit)}]
        puts $table "$bit,$root,$length"
        puts "scan: chain $bit on $root, [llength $members] members, $length flops"
    }
    if {$from != [llength $ordered]} {
        error "scan: [expr {[llength $ordered] - $from}] flops on $root are left off the chains"
    }
}
close $table
