# ============================================================================
# views.tcl    Abstract, constraints or one timing view of a level
# ============================================================================

# VIEW=abstract writes the LEF, VIEW=constraints the constraints of one mode
# (MODE, whose SDC names them). VIEW=timing writes the Liberty view of one
# corner (CORNER) and mode, each in a session of its own, since a session
# with several corners writes the slow clock-to-output into every view.
source [file join [file dirname [info script]] load.tcl]

load_stage final

set view timing
if {[info exists ::env(VIEW)] && $::env(VIEW) ne ""} {
    set view $::env(VIEW)
}
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
}

set views $results/views
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the level routes on is blocked over the whole outline
# (M1 to M6 in the slice, M1 to M7 at the top). Layers above that carry
# supply straps only (M8 and M9 at the top) are left open, and every strap
# on them becomes a shape of its supply pin, for the bump array.
if {$view eq "abstract"} {
    set file $views/$level.lef
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set routed_level [[$tech findLayer $place(max_layer,$level)] getRoutingLevel]

    set supply_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $routed_level} {
            lappend supply_layers [$layer getName]
        }
    }

    # Straps of each supply net on the open layers
    array set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} {
                    continue
                }
                lappend straps([$net getName]) [list $layer \
                    [expr {([$box xMin] - [$die xMin]) / double($dbu)}] \
                    [expr {([$box yMin] - [$die yMin]) / double($dbu)}] \
                    [expr {([$box xMax] - [$die xMin]) / double($dbu)}] \
                    [expr {([$box yMax] - [$die yMin]) / double($dbu)}]]
            }
        }
    }

    write_abstract_lef -bloat_occupied_layers $file.whole

    set pin ""
    set layer ""
    set in_obs 0
    set port_open 0
    set lines {}
    set source [open $file.whole]
    foreach line [split [string trimright [read $source] "\n"] "\n"] {
        if {[regexp {^\s*PIN (\S+)} $line -> name]} {
            set pin $name
            set seen {}
        } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {[regexp {^\s*LAYER (\S+)\s*;} $line -> layer_name]} {
            set layer $layer_name
        }
        if {[regexp {^\s*PORT\s*$} $line]} {
            set port_open 1
        }

        # Open layers carry no obstruction
        if {$in_obs && $layer in $supply_layers && ![regexp {^\s*OBS\s*$} $line]} {
            continue
        }

        set is_rect [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        if {$pin in {VDD VSS} && $is_rect} {
            lappend seen [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
        }

        # Supply pin straps on the routed layers in pieces
        if {$pin in {VDD VSS} && $is_rect && $layer ni $supply_layers} {
            set pieces [expr {max(1, int(round(($x1 - $x0) / $grid(pin_piece))))}]
            set step [expr {($x1 - $x0) / $pieces}]
            for {set piece 0} {$piece < $pieces} {incr piece} {
                set west [expr {$x0 + $piece * $step}]
                set east [expr {$piece == $pieces - 1 ? $x1 : $x0 + ($piece + 1) * $step}]
                lappend lines [format "%sRECT  %.3f %s %.3f %s ;" $indent $west $y0 $east $y1]
            }
            continue
        }

        # Straps on the open layers join the first port of their pin
        if {$pin in {VDD VSS} && $port_open && [regexp {^(\s*)END\s*$} $line -> indent]} {
            set port_open 0
            if {[info exists straps($pin)]} {
                foreach strap_layer $supply_layers {
                    set shapes {}
                    foreach strap $straps($pin) {
                        lassign $strap shape_layer x0 y0 x1 y1
                        set shape [format "%s %.3f %.3f %.3f %.3f" $shape_layer $x0 $y0 $x1 $y1]
                        if {$shape_layer eq $strap_layer && $shape ni $seen} {
                            lappend shapes [format "%s    RECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
                        }
                    }
                    if {[llength $shapes] > 0} {
                        lappend lines "$indent  LAYER $strap_layer ;" {*}$shapes
                    }
                }
                unset straps($pin)
            }
        }
        lappend lines $line
    }
    close $source

    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    file delete $file.whole
    exit
}

# ----------------------------------------------------------------------------
# Constraints and timing view
# ----------------------------------------------------------------------------

# The port budgets count from the clock arrival on the extracted wires.
read_spef $results/final_$corner.spef
set ::clock_tree_built 1

# The constraints of a mode are written with the driving cells, as the
# router and sign-off read them.
if {$view eq "constraints"} {
    load_constraints
    write_sdc $views/${level}_$mode.sdc
    exit
}

# The timing view is written from constraints without the driving cells,
# which would otherwise be counted into every arc of the model. The
# functional view keeps the plain name that the top's flow reads.
set ::writing_timing_views 1
load_constraints

set library ${level}_$corner
if {$mode ne "func"} {
    append library _$mode
}
write_timing_model -library_name $library $views/$library.lib
