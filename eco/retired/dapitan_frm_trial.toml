include = ["signoff/dapitan_frm.limits.toml", "signoff/bump_sources.toml"]
name = "dapitan_frm-trial"
design = "$design_json"
# about 100,000 cells and 24 macros can take the layout checks past their stock time-outs
patience = 2

[vars]
eco = "build/eco"
trial = "build/trial"
# the bench's run on the frozen RTL gives a design.json of its own
design_json = "$trial/design.json"

# the synthesis netlist is the frozen one with the same term added, since a fresh synthesis of the patched
# RTL would not match the layout's structure
[files]
synth = "$trial/synth.v"
odb = "$trial/final.odb"
gds = "$trial/final.gds"

# metal-only change on the ECO revision's final database
# The layers are every metal and via layer that neither the old nor the new wires of the changed nets reach,
# as the layout script printed them for the trial (M1 to M5 and V1 to V4 are redrawn).
[frozen]
start = "$eco/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "890" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_period = "890" }

[[macro]]
name = "fakeram7_128x64"
model = ["$trial/src/rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$trial/src/rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis; the functional mode holds scan_en and scan_mode low"

# clocks and resets come from the chip's own buffers
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# scan ports in func: the chains are idle, and the SDC times their ports like the lane ports (the fabric
# chain's against fab_clk)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports, and every port in shift, against the tester's 10 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# AHB-Lite fields that the slave does not need: word accesses only, no burst or protection handling,
# and no writable bit above bit 15 in any register
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map has word registers with no writable bit above bit 15, and the slave answers every transfer type alike, so address bits 1 and 0, HBURST, HPROT, HTRANS bit 0 and the upper write data are not read"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.release_first_reg"]
reason = "the asynchronous core reset enters the core domain's two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst.release_first_reg"]
reason = "the asynchronous fabric reset enters the fabric domain's two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fab_req_reg", "u_counters.core_ack_reg", "u_cdc.core_ready_reg"]
reason = "request, acknowledge and core-ready levels of the four-phase handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.fab_addr[*]_reg", "u_regs.fab_wdata[*]_reg", "u_regs.fab_write_reg"]
reason = "address, write data and direction are held from before the request rises until the acknowledge is seen, and the core domain takes them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.core_rdata[*]_reg", "u_counters.core_error_reg"]
reason = "read data and the error flag are held from before the acknowledge rises until the request falls, and the fabric domain takes them only on the synchronised acknowledge"

# power and IR at the revision's own period: sign-off adds +period_ns from design.json's first clock (the
# base's 0.925) after these plusargs, and the bench's $value$plusargs takes the first match, so the workload
# runs core_clk at 0.890 ns
[power]
workload = "test=workload +period_ns=0.890"

# the ECO revision's own target
[[goal]]
figure = "period_ns"
max = 0.890
