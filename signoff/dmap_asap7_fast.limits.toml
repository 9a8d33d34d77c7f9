# ----------------------------------------------------------------------------
# dmap_asap7_fast.limits.toml    Limits of the 1.25 GHz ASAP7 speed grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M6"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Both clocks run at the shift frequency from their ports during scan shift.
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_pct = [0, 40]

[[timing.port]]
name       = ["m_axis_*"]
modes      = ["func"]
output_pct = [0, 45]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes     = ["func"]
input_pct = [0, 50]

[[timing.port]]
name       = ["prdata*", "pready", "pslverr"]
modes      = ["func"]
output_pct = [0, 50]

# The load stands for one neighbouring input and about 50 um of wire.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_symbol_16apsk"
max    = 2.0

[[goal]]
figure = "bench_cycles_per_symbol_32apsk"
max    = 4.0

[[goal]]
figure = "bench_latency_cycles_16apsk"
max    = 40

[[goal]]
figure = "bench_latency_cycles_32apsk"
max    = 40

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline of dmap_asap7, 120.15 x 96.12 um, kept so that the speed
# grade takes the same place in the column.
[[goal]]
figure = "die_area_um2"
max    = 11550
