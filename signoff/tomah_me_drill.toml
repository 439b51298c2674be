include = "signoff/tomah_me.limits.toml"
design = "design.json"

# The drill's metal-only revision of the base layout
[files]
synth = "build/tomah_me/synth/tomah_me.v"
def = "build/tomah_me/drill/6_final.def"
gds = "build/tomah_me/drill/6_final.gds"

# The base's routed layout, as DEF because sign-off's OpenROAD can't read the layout tool's database
[frozen]
start = "build/tomah_me/eco/final/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only ECO changes wires and vias alone, so every cell, fill and tap keeps its place, and the pins and outline stay as integration has them"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis; functional use holds scan_en and scan_mode at 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the clock gates take their test enable from scan_en alone; scan_mode is reserved for the chip's test controller"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register holds more than 15 bits, so the upper write data bits are ignored as the register map says"

# Resets, both edges synchronized in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins; each passes a two-flop synchronizer in every domain that it resets"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_cfg_regs.acknowledge"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_we", "u_cfg_port.request_addr", "u_cfg_port.request_wdata", "u_cfg_regs.acknowledge_rdata"]
reason = "held steady from before the request (or acknowledge) level rises until after it falls; taken on the synchronized level"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the cfg_clk segment joins its scan chain; transparent while clk is low, so shift holds across the two clocks"
