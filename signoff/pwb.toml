# ==========================================================================
# pwb.toml  -  sign-off configuration of the pwb block
# ==========================================================================

include = "signoff/pwb.limits.toml"
design  = "design.json"

# -D stage=3_place judges an earlier database while working, and
# -D variant=NAME the results of another flow variant
[vars]
stage   = "6_final"
variant = "base"

[files]
synth = "build/flow/results/asap7/pwb/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/pwb/$variant/$stage.odb"
gds   = "build/flow/results/asap7/pwb/$variant/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pwb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwb_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "clk-domain reset pin, asynchronous to clk, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
modes  = ["func"]
reason = "APB reset pin, asynchronous to apb_clk, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.third_stage", "u_apb_reset_sync.third_stage"]
modes  = ["func"]
reason = "each domain's logic reset, seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.config_request", "u_apb.counter_request", "u_counters.config_acknowledge",
          "u_counters.counter_acknowledge", "u_counters.status_busy", "u_counters.status_idle"]
reason = "four-phase request and acknowledge levels and two independent status bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.config_enable", "u_apb.config_cache_enable", "u_apb.config_walk_limit", "u_apb.config_flush"]
reason = "configuration held from the request until the acknowledge falls, captured in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.counter_select"]
reason = "counter select held from the request until the acknowledge falls, used in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.counter_value"]
reason = "counter snapshot held until the request falls, loaded into PRDATA on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "shift mode bypasses both reset synchronizers, and the pins are held during shift"

# ==========================================================================
# Scan, added by the flow
# ==========================================================================

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis, and function mode holds the scan pins low"

# ==========================================================================
# Power
# ==========================================================================

[power]
workload = "test=workload"
