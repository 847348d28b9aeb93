# ==========================================================================
# pwb900.limits.toml  -  PWB 900 MHz speed grade sign-off limits
# ==========================================================================

# Same block, outline and pins as the 850 MHz grade, with clk at the mesh
# rate of DDR5-7200 divided by 8. The port budgets stay in picoseconds,
# because the neighbours' delays are clock-to-output and wire, which do not
# shrink with the period.

kind  = "block"
kit   = "asap7"
cells = 100000          # planned size ceiling, as for the 850 MHz grade

[limits]
ir_drop_pct = 2.5       # static drop on each rail, at the slow corner

[timing]
max_delay_ns = 1.111    # crossings and asynchronous inputs, one clk period

# --------------------------------------------------------------------------
# Clocks by mode
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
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

# Macro power at full activity, the 850 MHz figures scaled by 900/850
[power]
corner                        = "SS"
macro_mw.fakeregfile_128x64   = 2.65
macro_mw.fakeram7_256x34      = 3.18
macro_mw.fakeram_256x64       = 3.18

# --------------------------------------------------------------------------
# Outline of the 850 MHz grade: die 154.602 um by 229.770 um
# --------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 35522.0
max    = 35524.0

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
