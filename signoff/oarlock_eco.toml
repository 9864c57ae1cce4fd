# Oarlock-SWP, ECO revision: the response port on the east edge, new line and response budgets
include = ["signoff/oarlock_eco.budgets.toml", "signoff/oarlock.limits.toml", "signoff/oarlock.bumps.toml"]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "ctrl_clk"]]

# Layout folders of the base and of the revision, as make's BASE and ECO_LAYOUT
[vars]
base = "build/oarlock"
eco = "build/oarlock-eco"

# The base's synthesized netlist, and the layout that the ECO script makes from the base database
[files]
synth = "$base/synth/synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# What the ECO leaves as the base had it
[frozen]
start = "$base/6_final.def"
keep = ["logic", "clock_tree", "outline", "pin_order", "placement"]
# begin generated: scripts/rsp_port_buffers.py from the base's 6_final.def
except = ["rsp_*",
  "input14870", "input14871", "output14942", "output14943", "output14944", "output14945", "output14946", "output14947",
  "output14948", "output14949", "output14950", "output14951", "output14952", "output14953", "output14954", "output14955",
  "output14956", "output14957", "output14958", "output14959", "output14960", "output14961", "output14962", "output14963",
  "output14964", "output14965", "output14966", "output14967", "output14968", "output14969", "output14970", "output14971",
  "output14972", "output14973", "output14974", "output14975", "output14976", "output14977", "output14978", "output14979",
  "output14980", "output14981", "output14982", "output14983", "output14984", "output14985", "output14986", "output14987",
  "output14988", "output14989", "output14990", "output14991", "output14992", "output14993", "output14994", "output14995",
  "output14996", "output14997", "output14998", "output14999", "output15000", "output15001", "output15002", "output15003",
  "output15004", "output15005", "output15006", "output15007", "output15008", "output15009", "output15010", "output15011",
  "output15012", "output15013", "output15014", "output15015", "output15016", "output15017", "output15018", "output15019",
  "output15020", "output15021", "output15022", "output15023", "output15024", "output15025", "output15026", "output15027",
  "output15028", "output15029", "output15030", "output15031", "output15032", "output15033", "output15034", "output15035",
  "output15036", "output15037", "output15038", "output15039", "output15040", "output15041", "output15042", "output15043",
  "output15044", "output15045", "output15046", "output15047", "output15048", "output15049", "output15050", "output15051",
  "output15052", "output15053", "output15054", "output15055", "output15056", "output15057", "output15058", "output15059",
  "output15060", "output15061", "output15062", "output15063", "output15064", "output15065", "output15066", "output15067",
  "output15068", "output15069", "output15070", "output15071", "output15072", "output15073", "output15074", "output15075",
  "output15076", "output15077", "output15078", "output15079", "output15080", "output15081", "output15082", "output15083",
  "output15084", "output15085", "output15086", "output15087", "output15088", "output15089", "output15090", "output15091",
  "output15092", "output15093", "output15094", "output15095", "output15096", "output15097", "output15098", "output15099",
  "output15100", "output15101", "output15102", "output15103", "output15104", "output15105", "output15106", "output15107",
  "output15108", "output15109", "output15110", "output15111", "output15112", "output15113", "output15114", "output15115",
  "output15116", "output15117", "output15118", "output15119", "output15120", "output15121", "output15122", "output15123",
  "output15124", "output15125", "output15126", "output15127", "output15128", "output15129", "output15130", "output15131",
  "output15132", "output15133", "output15134", "output15135", "output15136", "output15137", "output15138", "output15139",
  "output15140", "output15141", "output15142", "output15143", "output15144", "output15145", "output15146", "output15147",
  "output15148", "output15149", "output15150", "output15151", "output15152", "output15153", "output15154", "output15155",
  "output15156", "output15157", "output15158", "output15159", "output15160", "output15161", "output15162", "output15163",
  "output15164", "output15165", "output15166", "output15167", "output15168", "output15169", "output15170", "output15171",
  "output15172", "output15173", "output15174", "output15175", "output15176", "output15177", "output15178", "output15179",
  "output15180", "output15181", "output15182", "output15183", "output15184", "output15185", "output15186", "output15187",
  "output15188", "output15189", "output15190", "output15191", "output15192", "output15193", "output15194", "output15195",
  "output15196", "output15197", "output15198", "output15199", "output15200", "output15201", "output15202", "output15203",
  "output15204", "output15205", "output15206", "output15207", "output15208", "output15209", "output15210", "output15211",
  "output15212", "output15213", "output15214", "output15215", "output15216", "output15217", "output15218", "output15219",
  "output15220", "output15221", "output15222", "output15223"]
# end generated
reason = "the response port moves from the north edge to the east edge, and the buffers between its pins and their registers follow it; the list names each buffer that the base has on an rsp_ port's net and on through single buffers up to that port's own input or output buffer, generated from the base's routed layout by scripts/rsp_port_buffers.py and checked against it by make check-eco-frozen"

# Modes, with the revision's own budgets
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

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

# Cells added, resized or moved by the ECO
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_resized + cells_moved"
max = 2500
