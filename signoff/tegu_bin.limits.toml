# ---------------------------------------------------------------------------
# tegu_bin.limits.toml    Tegu-BIN targets from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                        # twice the planned 50,000

# reg_clk is divided from the core clock at the SoC, rising edges aligned
related_clocks = [["clk", "reg_clk"]]

[limits]
ir_drop_pct = 2                       # per rail, this block's share

[routing]
top_layer = "M7"                      # M8 and M9 carry power only

[power]
corner   = "SS"
macro_mw = { fakeram_256x64 = 5.0, fakeram_256x128 = 8.0 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = ["clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ---------------------------------------------------------------------------
# Port budgets, both ways, from the mean clock arrival
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["prim_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["direct_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.69]
output_ns = [0.0, 0.69]

[[timing.port]]
name      = ["s_axil_*", "irq", "reg_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.625]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# two tile updates per cycle; 0.5% allows for the edges of the steady window
[[goal]]
figure = "bench_updates_per_kcycle"
min    = 1990

# outline fixed at RTL freeze: die 214.272 x 181.440 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 38878
