# =============================================================================
# kyanite_vaf_slice.toml    Sign-off configuration of the slice
# =============================================================================

include = "signoff/kyanite_vaf_slice.limits.toml"
design  = "designs/kyanite_vaf_slice.json"

[vars]
flow = "build/flow/kyanite_vaf_slice"

[files]
synth = "$flow/synth/kyanite_vaf_slice.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kyanite_vaf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kyanite_vaf_slice.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every slice input goes to a register inside the slice and every output comes
# from one, so a slice-to-top path is one register-to-register cycle that the
# two levels share. The slice needs about 100 ps of it: a port buffer (15 ps),
# up to 100 um of wire from the south pins to the spine (about 55 ps) and the
# register's setup or clock-to-output (25 to 45 ps). It keeps 194 ps of the
# 694 ps that clk_mem leaves after uncertainty, so every clk_mem port carries
# 500 ps outside. Of these the top spends about 50 ps on the clock-to-output
# of its dispatch register, about 215 ps on up to 390 um of repeated wire from
# the band to the far north-row slice, and about 150 ps on a merge stage and
# its setup, which leaves it about 85 ps.
# On clk_shd the slice keeps 248 ps of 884 ps, so the link ports carry 636 ps.
# The rst_shd_n pin carries 500 ps like the clk_mem ports, because it also
# feeds the slice's synchronizer into clk_mem, whose 714 ps bound counts from
# the clk_shd edge. Shift mode keeps the same budgets, since the slice's ports
# face the top, not a tester.

[[timing.port]]
name      = "vry_*"
input_ns  = [0.0, 0.636]
output_ns = [0.0, 0.636]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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

# Staging buffer pointers, Gray-coded, each synchronizer cleared while either
# side of the buffer is in reset
[[crossing]]
scheme   = "synchroniser"
from     = ["u_staging.write_pointer_gray_q", "u_staging.u_link.read_pointer_gray_q"]
gated_by = ["u_staging.write_reset_q", "u_staging.u_read_reset_sync.stage_second", "u_staging.u_link.read_reset_q"]
reason   = "Gray-coded staging pointers, one bit changes per write or read"

# The clk_shd reset seen in clk_mem, which resets the write side
[[crossing]]
scheme = "reset"
from   = ["rst_shd_n"]
to     = ["u_staging.u_shd_reset_sync.stage_first"]
reason = "rst_shd_n synchronized into clk_mem for the write-side reset"

# Reset handshake between the two sides of the staging buffer
[[crossing]]
scheme = "reset"
from   = ["u_staging.write_reset_q", "u_staging.u_link.read_reset_q"]
reason = "each side of the staging buffer holds the other in reset through a synchronizer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Own checks, each seen to fail on a damaged copy
# -----------------------------------------------------------------------------

[[fault]]
name    = "tag_ram_facing_away"
build   = "tclsh scripts/faults/mirror_cache_ram.tcl build/flow/kyanite_vaf_slice/place.def"
command = "make check-floorplan-slice"
says    = "check_floorplan: FAIL macro_orientation"
needs   = ["build/flow/kyanite_vaf_slice/place.def"]

[[fault]]
name    = "withdrawn_sram_in_slice"
build   = "tclsh scripts/faults/plant_withdrawn_macro.tcl build/flow/kyanite_vaf_slice/place.def"
command = "make check-withdrawn-macro"
says    = "instances fakeram_256x128"
needs   = ["build/flow/kyanite_vaf_slice/place.def"]

[[fault]]
name    = "scan_flop_without_enable"
build   = "tclsh scripts/faults/cut_scan_enable.tcl build/flow/kyanite_vaf_slice/final.v"
command = "make check-scan-shift OWN_LEVELS=kyanite_vaf_slice"
says    = "scan_shift FAIL kyanite_vaf_slice"
needs   = ["build/flow/kyanite_vaf_slice/final.v"]

[[fault]]
name    = "result_valid_without_reset"
build   = "tclsh scripts/faults/unreset_output.tcl build/flow/kyanite_vaf_slice/final.v res_valid"
command = "make check-reset-x OWN_LEVELS=kyanite_vaf_slice"
says    = "reset_x FAIL kyanite_vaf_slice"
needs   = ["build/flow/kyanite_vaf_slice/final.v"]

[[fault]]
name    = "slice_all_slvt"
build   = "tclsh scripts/faults/slvt_everywhere.tcl build/flow/kyanite_vaf_slice/final.def"
command = "make check-vt-share OWN_LEVELS=kyanite_vaf_slice"
says    = "vt_share FAIL kyanite_vaf_slice"
needs   = ["build/flow/kyanite_vaf_slice/final.def"]

[[fault]]
name    = "slice_rows_lost"
build   = "tclsh scripts/faults/drop_upper_rows.tcl build/flow/kyanite_vaf_slice/final.def"
command = "make check-slice-utilization"
says    = "slice_utilization FAIL"
needs   = ["build/flow/kyanite_vaf_slice/final.def"]

# -----------------------------------------------------------------------------
# Bench faults
# -----------------------------------------------------------------------------

# The staging buffer's own pointer assertion must stop the memory-side reset
# run when the write pointer clears before the read side is held.
[[fault]]
patch = "scripts/faults/staging_write_pointer_early_clear.patch"
fails = "bench"
