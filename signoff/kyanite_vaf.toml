# =============================================================================
# kyanite_vaf.toml    Sign-off configuration of the top level
# =============================================================================

# The supply bumps on M9 are generated from the routed DEF by
# scripts/bump_sources.py.
include  = ["signoff/kyanite_vaf.limits.toml", "signoff/kyanite_vaf.bumps.toml"]
design   = "design.json"

# The top holds about 140,000 placed cells, and its early run took 25 minutes,
# past the tools' default time-outs.
patience = 3

[vars]
flow  = "build/flow/kyanite_vaf"
slice = "build/flow/kyanite_vaf_slice"

[files]
synth = "$flow/synth/kyanite_vaf.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kyanite_vaf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kyanite_vaf.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The hardened slice, eight times, with the views that its own flow writes
[[macro]]
name = "kyanite_vaf_slice"
lef  = "$slice/views/kyanite_vaf_slice.lef"
gds  = "$slice/final.gds"
lib  = { slow = "$slice/views/kyanite_vaf_slice_slow.lib", typical = "$slice/views/kyanite_vaf_slice_typical.lib", fast = "$slice/views/kyanite_vaf_slice_fast.lib" }

# The slice's memories, which the top simulates inside the slice's RTL
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]"]
reason = "rresp 1 (EXOKAY) is taken as OKAY and 3 (DECERR) as 2 (SLVERR), so only bit 1 of the response is read"

# -----------------------------------------------------------------------------
# Bench runs past the twelve of the main bench
# -----------------------------------------------------------------------------

# The resets away from the rated clock ratio and the clk_shd reset placed
# against a clk_mem release, for the coverage and mutant checks
[[extra_bench]]
top      = "kyanite_vaf_tb"
files    = ["tb/vaf_tb_l2_model.sv", "tb/vaf_tb_link_checker.sv", "tb/vaf_tb_position_checker.sv",
            "tb/vaf_tb_stream_driver.sv", "tb/kyanite_vaf_tb.sv"]
plusargs = ["+test=reset_ratio +seed=13 +period_ns=0.714 +shd_period_ns=2.727 +verilator+rand+reset+2 +verilator+seed+13",
            "+test=reset_ratio +seed=14 +period_ns=2.856 +shd_period_ns=0.909 +verilator+rand+reset+2 +verilator+seed+14",
            "+test=reset_order +seed=15 +verilator+rand+reset+2 +verilator+seed+15"]

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "vaf_slice_unpack"
text   = ["convert_last_q && (slot / UNPACK_LANES > int'(convert_group_q))",
          "if (convert_poison_q) begin",
          "end else if (slot == 3) begin"]
reason = "slots above the last lane group exist only for UNPACK_LANES of 2 or 3; at 4 lanes every attribute is one group"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The clk_shd reset seen in clk_mem, which toggles the top's deferred epoch and
# holds the deferred grants
[[crossing]]
scheme = "reset"
from   = ["u_reset.view_source_q"]
to     = ["u_reset.u_shd_reset_sync.stage_first"]
reason = "registered rst_shd_n synchronized into clk_mem for the deferred epoch and hold"

# Each slice's clk_shd reset branch. Inside the slice the pin reaches clk_shd
# registers and the slice's own synchronizer into clk_mem, which the slice's
# configuration lists and its crossing check verifies.
[[crossing]]
scheme = "other"
from   = ["u_reset.slice_shd_q"]
to     = ["g_slice[*].u_slice.rst_shd_n"]
reason = "slice reset branch, synchronized into clk_mem inside the hardened slice"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The stitched chains pass through the slices, whose scan inputs are tied low
# in the RTL. With scan_en at 0 a slice ignores them, as its own equivalence
# run shows, so they are held low here too.
[[inserted]]
hold   = { scan_en = 0, "kyanite_vaf_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, through the slices' own chains"

# -----------------------------------------------------------------------------
# Own checks, each seen to fail on a damaged copy
# -----------------------------------------------------------------------------

[[fault]]
name    = "slice_mirrored"
build   = "tclsh scripts/faults/turn_slice.tcl build/flow/kyanite_vaf/place.def"
command = "make check-floorplan-top"
says    = "check_floorplan: FAIL macro_orientation"
needs   = ["build/flow/kyanite_vaf/place.def", "build/flow/kyanite_vaf_slice/place.def",
           "build/flow/kyanite_vaf_slice/views/kyanite_vaf_slice.lef"]

[[fault]]
name    = "withdrawn_sram_at_top"
build   = "tclsh scripts/faults/plant_withdrawn_macro.tcl build/flow/kyanite_vaf/synth/kyanite_vaf.v"
command = "make check-withdrawn-macro"
says    = "instances fakeram_256x128"
needs   = ["build/flow/kyanite_vaf/synth/kyanite_vaf.v"]

[[fault]]
name    = "slice_resistance_unit"
build   = "tclsh scripts/faults/spef_resistance_unit.tcl build/flow/kyanite_vaf_slice/final_slow.spef"
command = "make check-flat-timing FLAT_CORNERS=slow FLAT_MODES=func"
says    = "flat_timing FAIL"
needs   = ["build/flow/kyanite_vaf/final.v", "build/flow/kyanite_vaf_slice/final.v",
           "build/flow/kyanite_vaf/final_slow.spef", "build/flow/kyanite_vaf_slice/final_slow.spef"]

[[fault]]
name    = "slice_clock_delayed"
build   = "tclsh scripts/faults/delay_slice_clock.tcl build/flow/kyanite_vaf/final.v"
command = "make check-clock-skew FLAT_CORNERS=slow FLAT_MODES=func"
says    = "clock_skew FAIL"
needs   = ["build/flow/kyanite_vaf/final.v", "build/flow/kyanite_vaf_slice/final.v",
           "build/flow/kyanite_vaf/final_slow.spef", "build/flow/kyanite_vaf_slice/final_slow.spef"]

[[fault]]
name    = "slice_channel_widened"
build   = "tclsh scripts/faults/widen_channel.tcl build/flow/kyanite_vaf/final.def"
command = "make check-slice-channels"
says    = "slice_channels FAIL"
needs   = ["build/flow/kyanite_vaf/final.def", "build/flow/kyanite_vaf_slice/views/kyanite_vaf_slice.lef"]

[[fault]]
name    = "top_view_output_untimed"
build   = "tclsh scripts/faults/untime_output.tcl build/flow/kyanite_vaf/views/kyanite_vaf_fast_shift.lib"
command = "make check-views OWN_LEVELS=kyanite_vaf"
says    = "check_views FAIL kyanite_vaf"
needs   = ["build/flow/kyanite_vaf/final.def", "build/flow/kyanite_vaf/views/kyanite_vaf.lef",
           "build/flow/kyanite_vaf/views/kyanite_vaf_slow.lib", "build/flow/kyanite_vaf/views/kyanite_vaf_typical.lib",
           "build/flow/kyanite_vaf/views/kyanite_vaf_fast.lib", "build/flow/kyanite_vaf/views/kyanite_vaf_slow_shift.lib",
           "build/flow/kyanite_vaf/views/kyanite_vaf_typical_shift.lib",
           "build/flow/kyanite_vaf/views/kyanite_vaf_fast_shift.lib"]

# The staging buffer's own pointer assertion, inside each slice, must stop
# the memory-side reset run when the write pointer clears before the read
# side is held.
[[fault]]
patch = "scripts/faults/staging_write_pointer_early_clear.patch"
fails = "bench"
