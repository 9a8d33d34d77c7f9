# ----------------------------------------------------------------------------
# dmap_ihp.limits.toml    Specification limits of the IHP SG13G2 hardening
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 5.464
uncertainty_ns = [0.050, 0.164]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.050, 0.600]

# Both clocks run at the shift frequency from their ports during scan shift.
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.050, 1.200]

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

# The load stands for one neighbouring input and about 100 um of wire.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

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
max    = 28

[[goal]]
figure = "bench_latency_cycles_32apsk"
max    = 28

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline at RTL freeze: 1367.75 x 1094.2 um, 1.25:1, sized for 62%
# starting utilization from the frozen netlist's cell area.
[[goal]]
figure = "die_area_um2"
max    = 1496600
