# ============================================================================
# place_spef.tcl    Placement estimate of parasitics as SPEF
# ============================================================================

# Run by the router with KIT, ODB and SPEF in the environment. The own checks
# read the extracted SPEF of the final layout; on a placed level, which has
# none, they read this estimate instead.

source $::env(KIT)

foreach lib $kit(libs_slow) {
    read_liberty $lib
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
read_db $::env(ODB)
source $kit(wire_rc)

file mkdir [file dirname $::env(SPEF)]
estimate_parasitics -placement -spef_file $::env(SPEF)
