# ============================================================================
# scan_swap.tcl    Replace each flip-flop by its scan twin
# ============================================================================

# Synthesis maps every register to DFFHQNx1..x3, whose twins SDFHx1..x3 have
# the same QN output. Each flop is replaced in place under its own name, so
# registers still pair by name with the RTL. SE goes to scan_en; SI stays
# open until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $master_name -> drive vt
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates that synthesis inferred have SE tied low; in shift mode every
# gate must be open, so their SE joins scan_en as the RTL's own gates do.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old ne $scan_enable} {
        if {$old ne "NULL"} {
            $test_enable disconnect
            release_net $old
        }
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "scan: $gates clock gates tied to scan_en"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: $swapped flops swapped to scan twins, $left plain flops left"
if {$left > 0} {
    error "scan: $left flops have no scan twin"
}

# A swapped master comes without its supply connections
global_connect
