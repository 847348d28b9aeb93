# ==========================================================================
# pwb_compact.toml  -  sign-off of release 1.3, the compact derivative
# ==========================================================================

include = "signoff/pwb_compact.limits.toml"
design  = "design_pwb_compact.json"

# The derivative's routed database after its two repair rounds (flow
# variants compacteco and compactfix), proved against the netlist that it
# synthesized from its own copy of the 1.1 sources
[vars]
stage   = "6_final"
variant = "compactfix"

[files]
synth = "build/flow/results/asap7/pwb/compact/1_2_yosys.v"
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
