# ============================================================================
# load.tcl    Views, constraints and hooks shared by the stages
# ============================================================================

# Environment from mk/flow.mk: KIT, LEVEL, RESULTS, SDC, THREADS, CORNER,
# and for the top BLOCK_LEF and BLOCK_LIB. FLOW_HOOKS names the folder of
# hooks that the tool in use needs.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(KIT)
source $flow_dir/settings.tcl

set level   $::env(LEVEL)
set results $::env(RESULTS)
file mkdir $results
set_thread_count $::env(THREADS)

# Options that the tool in use adds to a stage's commands; its hooks set them.
array set tool_options {cts {} repair_design {} global_route {} detailed_route {}}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set file $::env(FLOW_HOOKS)/$name.tcl
        if {[file exists $file]} {
            uplevel #0 [list source $file]
        }
    }
}

proc block_views {key} {
    if {[info exists ::env($key)] && $::env($key) ne ""} {
        return $::env($key)
    }
    return {}
}

# ----------------------------------------------------------------------------
# Physical and timing views
# ----------------------------------------------------------------------------

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
foreach lef [block_views BLOCK_LEF] {
    read_lef $lef
}

# Corners of the session: slow alone unless CORNER names typical or fast.
# The clock tree and routing stages load slow and fast together, so that
# setup is repaired at the one and hold at the other (CORNERS="slow fast").
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}

# Standard cells of each corner first, since the first library read sets
# the units; the SRAM macros have a typical view only, which serves every
# corner; the block's view of each corner sits beside the slow one that
# BLOCK_LIB names.
foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach lib $kit(libs_$view_corner) {
        read_liberty {*}$corner_option $lib
    }
}
foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach lib $kit(macro_libs) {
        read_liberty {*}$corner_option $lib
    }
    foreach lib [block_views BLOCK_LIB] {
        read_liberty {*}$corner_option [string map [list _slow.lib _$view_corner.lib] $lib]
    }
}

# ----------------------------------------------------------------------------
# Design or saved stage
# ----------------------------------------------------------------------------

proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::level
}

proc load_stage {name} {
    read_db $::results/$name.odb
}

proc load_constraints {} {
    read_sdc $::env(SDC)
    source $::kit(wire_rc)
    via_resistance
    set_dont_use $::kit(dont_use)
}

# The technology LEF gives the cut layers no resistance, so extraction would
# count none, where sign-off takes the kit's wire settings for every cut
# layer. Each stage gives the cut layers those values (there in kilo-ohms),
# so that its repairs and the written parasitics see the same wires.
proc via_resistance {} {
    set tech [ord::get_db_tech]
    set channel [open $::kit(wire_rc)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilo_ohms]} {
            set layer [$tech findLayer $cut]
            if {$layer eq "NULL"} {
                error "via_resistance: no cut layer $cut in the technology"
            }
            $layer setResistance [expr {1000.0 * $kilo_ohms}]
        }
    }
    close $channel
}

# Positions on a grid of step um
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc kit_site {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::kit(site)]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $::kit(site) in the libraries"
}

# Needs the routing tracks, so it follows the floorplan.
proc routing_layers {} {
    set_routing_layers -signal $::place(min_layer)-$::place(max_layer,$::level) \
        -clock $::place(clock_min_layer)-$::place(max_layer,$::level)
    set_global_routing_layer_adjustment $::place(min_layer)-$::place(max_layer,$::level) \
        $::place(layer_adjustment,$::level)
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# A net left without readers goes with the tie cell or port buffer that
# drives it, and so does the tie net behind such a buffer.
proc release_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            return
        }
        lappend drivers $inst
    }
    set behind {}
    foreach inst $drivers {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend behind [$input getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach upstream [lsort -unique $behind] {
        release_net $upstream
    }
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# Worst setup slack (positive where met) and total negative slack of each
# clock's path group, in ps.
proc clock_slack {file} {
    set channel [open $file w]
    puts $channel "clock,wns_ps,tns_ps,endpoints_failing"
    set groups {}
    foreach clock [all_clocks] {
        lappend groups [get_name $clock]
    }
    # The last row covers every group, the crossings' delay bounds too.
    lappend groups all
    foreach name $groups {
        set selection [expr {$name eq "all" ? {} : [list -path_group $name]}]
        set worst [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
        set wns 1e30
        foreach path $worst {
            set wns [expr {min($wns, [get_property $path slack])}]
        }
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths {*}$selection -path_delay max -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set tns [expr {$tns + [get_property $path slack]}]
            incr failing
        }
        puts $channel [format "%s,%.1f,%.1f,%d" $name $wns $tns $failing]
    }
    close $channel
}

# Cells of each threshold flavour; the specification allows SLVT on at most
# 35% of the cells of a level.
proc vt_mix {file} {
    set count(LVT) 0
    set count(SLVT) 0
    set count(other) 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE}} {
            continue
        }
        switch -glob [$master getName] {
            *_ASAP7_75t_SL { incr count(SLVT) }
            *_ASAP7_75t_L  { incr count(LVT) }
            default        { incr count(other) }
        }
    }
    set total [expr {$count(LVT) + $count(SLVT) + $count(other)}]
    set channel [open $file w]
    puts $channel "flavour,cells,share_pct"
    foreach flavour {LVT SLVT other} {
        puts $channel [format "%s,%d,%.1f" $flavour $count($flavour) [expr {100.0 * $count($flavour) / max($total, 1)}]]
    }
    close $channel
}
