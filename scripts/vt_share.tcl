# ============================================================================
# vt_share.tcl    SLVT share of the standard cells of one level
# ============================================================================

# Run by the router with KIT, LEVEL, DEF and, for the top, BLOCK_LEF in the
# environment. Counts the standard cells of the level's own DEF, so the top
# counts its own cells and not those inside the slices. Taps are left out as
# the flow's own count leaves them out; fill and decap cells, which the flow
# adds after it counts, are left out too, since they would dilute the share.

# Most SLVT cells that the specification allows at each level, in percent
set limit_pct 35.0

proc fail {message} {
    puts "vt_share FAIL $::env(LEVEL): $message"
    exit 1
}

foreach name {KIT LEVEL DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "vt_share FAIL: $name is not set"
        exit 1
    }
}

foreach name {KIT DEF} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

if {[catch {

source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

set count(SLVT) 0
set count(LVT) 0
set count(other) 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} {
        incr left_out
        continue
    }
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { incr count(SLVT) }
        *_ASAP7_75t_L  { incr count(LVT) }
        default        { incr count(other) }
    }
}

} message]} {
    fail "cannot count the cells of $::env(DEF): $message"
}

set total [expr {$count(SLVT) + $count(LVT) + $count(other)}]
if {$total == 0} {
    fail "no standard cells in $::env(DEF)"
}
set share [expr {100.0 * $count(SLVT) / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "vt_share %s %s: SLVT %d of %d standard cells (%.1f%%), limit %.0f%%; LVT %d, other %d; %d taps, fill and decap cells not counted" \
    $verdict $::env(LEVEL) $count(SLVT) $total $share $limit_pct $count(LVT) $count(other) $left_out]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
