# =============================================================================
# kyanite_vaf_slice.limits.toml    Slice limits from the specification
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 68000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64    = 1.5
fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 0.714

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_mem"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_shd"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_mem"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_shd"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# -----------------------------------------------------------------------------
# Outline at the specification's 63% utilization
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 10200
