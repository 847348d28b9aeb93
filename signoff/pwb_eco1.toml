# ==========================================================================
# pwb_eco1.toml  -  sign-off of release 1.1, flush by ASID
# ==========================================================================

include = "signoff/pwb.limits.toml"
design  = "design_eco1.json"

[vars]
stage   = "6_final"
variant = "eco1"

# The resynthesized patched RTL is the reference of the ECO database
[files]
synth = "build/flow/results/asap7/pwb/eco1/1_2_yosys.v"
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
from   = ["u_apb.config_enable", "u_apb.config_cache_enable", "u_apb.config_walk_limit", "u_apb.config_flush",
          "u_apb.config_flush_by_asid", "u_apb.config_flush_asid"]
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
# Structure
# ==========================================================================

[[allow]]
what   = "constant_output"
names  = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]"]
reason = "PTE reads are 8-byte aligned, so the low three address bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned and decoded from apb_paddr[11:2]"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the block does not check the APB protection type"

[[allow]]
what   = "unread_input"
names  = ["apb_pstrb[1]"]
reason = "no writable register field lies in byte 1"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable register fields lie in bits 3 to 0 and, for FLUSH, bits 27 to 16"

[[allow]]
what   = "unread_input"
names  = ["l2_rsp_data[5]", "l2_rsp_data[7]"]
reason = "the PTE's G and D bits are ignored, since entries are tagged by ASID and the block serves loads only"

[[allow]]
what   = "unread_input"
names  = ["l2_rsp_data[8]", "l2_rsp_data[9]"]
reason = "the PTE's RSW bits are reserved for supervisor software"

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

# ==========================================================================
# Frozen layout of release 1.0
# ==========================================================================

[frozen]
start  = "build/flow/results/asap7/pwb/eco/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # BEGIN except list, generated by scripts/eco1_frozen.py from the eco1 stage's reports
  # registers of the patch (55), clocked from the nearest leaf of the 1.0 tree
  "u_apb.config_flush_asid*",
  "u_apb.config_flush_by_asid*",
  "u_counters.flush_asid*",
  "u_counters.flush_by_asid*",
  "u_walker.mark_asid*",
  "u_walker.mark_by_asid*",
  "u_walker.queue_asid*",
  "u_walker.queue_by_asid*",
  "u_walker.queue_hold*",
  "u_walker.sweep_phase*",
  # cells of 1.0 (81) that drove only replaced register inputs, swept as dead
  "_07_",
  "u_intake.place15773",
  "u_merge_table._96407_",
  "u_merge_table._96408_",
  "u_merge_table._96411_",
  "u_merge_table._96412_",
  "u_merge_table._96415_",
  "u_merge_table._96416_",
  "u_merge_table._96419_",
  "u_merge_table._96420_",
  "u_merge_table._96423_",
  "u_merge_table._96424_",
  "u_merge_table._96427_",
  "u_merge_table._96428_",
  "u_merge_table._96431_",
  "u_merge_table._96432_",
  "u_merge_table._96435_",
  "u_merge_table._96436_",
  "u_merge_table._96439_",
  "u_merge_table._96440_",
  "u_merge_table._96443_",
  "u_merge_table._96445_",
  "u_merge_table._96449_",
  "u_merge_table._96450_",
  "u_merge_table._96453_",
  "u_merge_table._96454_",
  "u_merge_table._96457_",
  "u_merge_table._96458_",
  "u_merge_table._96461_",
  "u_merge_table._96462_",
  "u_merge_table._96465_",
  "u_merge_table._96466_",
  "u_merge_table._96469_",
  "u_merge_table._96470_",
  "u_merge_table._96473_",
  "u_merge_table._96474_",
  "u_merge_table._96477_",
  "u_merge_table._96478_",
  "u_merge_table._96481_",
  "u_merge_table._96482_",
  "u_merge_table._96485_",
  "u_merge_table._96486_",
  "u_merge_table._96489_",
  "u_merge_table._96490_",
  "u_merge_table._96493_",
  "u_merge_table._96494_",
  "u_merge_table._96497_",
  "u_merge_table._96498_",
  "u_merge_table._96501_",
  "u_merge_table._96502_",
  "u_merge_table.place16802",
  "u_walker._11342_",
  "u_walker._12842_",
  "u_walker._12843_",
  "u_walker._12844_",
  "u_walker._12845_",
  "u_walker._12846_",
  "u_walker._12847_",
  "u_walker._12848_",
  "u_walker._12849_",
  "u_walker._12850_",
  "u_walker._12851_",
  "u_walker._12852_",
  "u_walker._12853_",
  "u_walker._12854_",
  "u_walker._12855_",
  "u_walker._12856_",
  "u_walker._12857_",
  "u_walker._12858_",
  "u_walker._12859_",
  "u_walker._12860_",
  "u_walker._12861_",
  "u_walker._12862_",
  "u_walker._12863_",
  "u_walker._14187_",
  "u_walker._14189_",
  "u_walker._14341_",
  "u_walker._14342_",
  "u_walker._14343_",
  "u_walker._14344_",
  "u_walker.place13151"
  # END except list
]
reason = "the patch removes the 1.0 logic that fed only the replaced register inputs, and clocks its new registers from leaves of the 1.0 tree"

# ==========================================================================
# Goals of the ECO
# ==========================================================================

# The plan of the ECO, from the patch stage's own reports before routing
# (specification 2.8, ECO plan): the patch adds 1,487 cells of the cones and
# their taps and 55 registers (1,542), and its sweep removes 81 cells of
# 1.0; 2,319 nets get new wires. Allowances: timing repair may add a tenth
# of the patch's cells; the detailed router rips up neighbours of the
# changed nets, for which half as many nets again are allowed; repair may
# change the threshold voltage of 1.0 cells in place, on the same footprint,
# for at most 50 cells, and widens none (the stage puts widened 1.0 cells
# back on their masters); no 1.0 cell moves.
[[goal]]
figure = "cells_added"
max    = 1700

[[goal]]
figure = "cells_removed"
max    = 81

[[goal]]
figure = "cells_resized"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3480
