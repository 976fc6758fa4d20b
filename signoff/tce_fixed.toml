include = ["signoff/tce.limits.toml", "signoff/tce_overlap.limits.toml"]
design = "build/fixed/src/design.json"
related_clocks = [["clk", "reg_clk"]]
# The timing audit behind the clocks, sdc, constrained and exceptions checks took about 60 minutes on the
# 1.1 layouts, at the tool's default time-out, and ran out of it when two sign-offs shared the machine.
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/fixed/1_synth.v"
def = "build/fixed/11_final.def"
gds = "build/fixed/11_final.gds"

[[macro]]
name = "fakeram7_64x21"
model = ["build/fixed/src/tb/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/fixed/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/fixed/src/tb/models/fakeram7_64x256.sv"]

# The specification gives the scan pins a budget only in shift mode. In functional mode the chains still join
# them to flops, so they are held to the AXI4 master's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through tce_sync in the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset, asserted asynchronously and released through tce_sync in the reg_clk domain"

[frozen]
start = "build/base/11_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst",
         "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axil_bresp", "axil_rresp"]
reason = "every write uses ID 0, every burst is INCR of at most 8 beats of 32 bytes, reads start 32-byte aligned, and every AXI4-Lite access answers OKAY (interface note, Pins)"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_bid", "axi_bresp[0]", "axi_rresp[0]",
         "axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
         "axil_wdata[7]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]",
         "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
         "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
         "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the engine counts read beats itself, writes use one ID, bit 1 of a response tells SLVERR and DECERR from OKAY, register addresses ignore bits 1:0, and no register has a writable bit at the data bits listed"
