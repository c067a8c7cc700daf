# ============================================================================
# views.tcl    Abstract and one corner's timing view of the slice
# ============================================================================

# Run once for each corner, each in a session of its own, since a session
# with several corners writes the slow clock-to-output into every view.
source [file join [file dirname [info script]] load.tcl]

load_stage final

# The view is written from constraints without the driving cells, which
# would otherwise be counted into every arc of the model.
set ::writing_timing_views 1
set ::clock_tree_built 1
load_constraints

read_spef $results/final_$corner.spef

set views $results/views
file mkdir $views

# Every layer that the slice uses (M1 to M6) is blocked over the whole
# outline; M7 stays free for the top's wires over the slice.
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
