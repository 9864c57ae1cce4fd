# Oarlock-SWP, dense derivative of the base revision
include = ["signoff/oarlock_dense.limits.toml", "signoff/oarlock_dense.bumps.toml"]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/oarlock-dense/synth/synth.v"
def = "build/oarlock-dense/6_final.def"
gds = "build/oarlock-dense/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and each enters only its two-flop synchronizer"

# Scan ports in functional mode. The specification gives them a budget only in
# shift. In func they stay timed, at half the core period, so that no path from
# or to them is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the control clock to the core clock"

[[allow]]
what = "constant_output"
names = ["rsp_hdr[24]", "rsp_hdr[25]", "rsp_hdr[26]", "rsp_hdr[27]", "rsp_hdr[28]", "rsp_hdr[29]", "rsp_hdr[30]", "rsp_hdr[31]", "rsp_hdr[32]", "rsp_hdr[33]", "rsp_hdr[34]", "rsp_hdr[35]", "rsp_hdr[36]", "rsp_hdr[37]", "rsp_hdr[38]", "rsp_hdr[39]", "rsp_hdr[40]", "rsp_hdr[41]", "rsp_hdr[42]", "rsp_hdr[43]", "rsp_hdr[44]", "rsp_hdr[45]", "rsp_hdr[46]", "rsp_hdr[47]", "rsp_hdr[48]", "rsp_hdr[49]", "rsp_hdr[50]", "rsp_hdr[51]", "rsp_hdr[52]", "rsp_hdr[53]", "rsp_hdr[54]", "rsp_hdr[55]", "rsp_hdr[56]", "rsp_hdr[57]", "rsp_hdr[58]", "rsp_hdr[59]", "rsp_hdr[60]", "rsp_hdr[61]", "rsp_hdr[62]", "rsp_hdr[63]", "vrd_data[10]", "vrd_data[11]", "vrd_data[12]", "vrd_data[13]", "vrd_data[14]", "vrd_data[15]", "vrd_data[16]", "vrd_data[89]", "vrd_data[90]", "vrd_data[91]", "vrd_data[92]", "vrd_data[93]", "vrd_data[94]", "vrd_data[95]"]
reason = "reserved fields of the response header and the verdict word, which the interface specification fixes at zero"

[[allow]]
what = "unread_input"
names = ["req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "lin_hdr[59]", "lin_hdr[60]", "lin_hdr[61]", "lin_hdr[62]", "lin_hdr[63]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "reserved request and line header bits, and AXI write data and strobes above the widest register field, which the interface specification leaves unused"
