# =============================================================================
# kyanite_vaf.limits.toml    Top-level limits from the specification
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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
# Port budgets, functional mode
# -----------------------------------------------------------------------------

# Index and configuration input from primitive assembly
[[timing.port]]
name      = "idx_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AXI4 read channels to the GPU L2
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Position stream to the binner
[[timing.port]]
name      = "pos_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Varying credit links to the shader cores
[[timing.port]]
name      = "vry*"
modes     = ["func"]
input_ns  = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# -----------------------------------------------------------------------------
# Port budgets, scan shift mode
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# -----------------------------------------------------------------------------
# Outline: four slice columns with 12 um channels, 2:1
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 141500

# -----------------------------------------------------------------------------
# Throughput and hit latency, from the testbench
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_varyings_per_clk_shd"
min    = 7.8

[[goal]]
figure = "bench_positions_per_clk_mem"
min    = 1.95

[[goal]]
figure = "bench_max_hit_latency_cycles"
max    = 13
