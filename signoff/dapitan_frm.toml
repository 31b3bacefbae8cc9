include = ["signoff/dapitan_frm.limits.toml", "signoff/bump_sources.toml"]
design = "design.json"
# about 100,000 cells and 24 macros can take the layout checks past their stock time-outs
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# the spares stage against the base before it, the eco stage's database filled without spares
# (base_without_spares.odb)
[frozen]
start = "$flow/base_without_spares.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
# the 1,008 spare cells with their tie cells and tie nets, and the spare flops that join core_clk leaf nets
# as added clock sinks; the fill that the spares take the place of is not counted as a change
except = ["spare_*"]
reason = "the spares stage adds spare cells, tie cells and tie nets (prefix spare_) into free sites of the routed base and joins the spare flops to core_clk leaf nets as new clock sinks, and the finish stage then fills the rows again, so the fill beside the spares differs; no other cell is added, moved or removed"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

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
