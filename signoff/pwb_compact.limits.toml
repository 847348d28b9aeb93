# ==========================================================================
# pwb_compact.limits.toml  -  PWB compact derivative sign-off limits
# ==========================================================================

# Same block, function of release 1.1, clk at 850 MHz, in an outline of at
# most 80% of the 1.0.1 die. Apart from the die ceiling and the block's
# share of the static drop, every limit is that of pwb.

kind  = "block"
kit   = "asap7"
cells = 100000          # planned size ceiling, as for pwb

# The block's share of the 2.5% static drop per rail: no more than the
# released slot's 1.38%, so that a top's grid keeps its 1.12%.
[limits]
ir_drop_pct = 1.38      # static drop on each rail, at the slow corner

[timing]
max_delay_ns = 1.176    # crossings and asynchronous inputs, one clk period

# --------------------------------------------------------------------------
# Clocks by mode
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# --------------------------------------------------------------------------
# Port budgets by interface and mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = "l2_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# --------------------------------------------------------------------------
# Layers and power
# --------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                        = "SS"
macro_mw.fakeregfile_128x64   = 2.5
macro_mw.fakeram7_256x34      = 3.0
macro_mw.fakeram_256x64       = 3.0

# --------------------------------------------------------------------------
# Outline: at most 80% of the 1.0.1 die of 35,522.9 um2, core 1.5:1
# --------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 28418.0

# --------------------------------------------------------------------------
# Bench figures
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_intake_elements_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_release_elements_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_max_resident_latency_cycles"
max    = 12
