include = "signoff/tomah_me.limits.toml"
design = "design.json"

# Release 2.1, a new base of all layers
[files]
synth = "build/tomah_me/synth/tomah_me.v"
def = "build/tomah_me/eco/final/6_final.def"
gds = "build/tomah_me/eco/final/6_final.gds"

# The floorplan, whose pins the floorplan stage places from release 1.5's committed list and holds to it
[frozen]
start = "build/tomah_me/floorplan/2_floorplan.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a new base drops into the slot of release 1.5 on the chip, so the die, the core, every pin's shape, layer and place, the order on each edge and the ports stay as integration has them"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views that integration reads, as make handoff builds them
[[rebuilt]]
committed = "views/*.lef"
built = "build/tomah_me/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/tomah_me/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/tomah_me/handoff/*.sdc"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Clock gate watch, which binds into the design and so stays out of the gate-level runs
[[extra_bench]]
top = "gate_activity_tb"
files = ["model/tomah_model_pkg.sv", "tb/tomah_me_tb.sv", "tests/gate_activity_tb.sv"]
inc = ["tb"]
plusargs = ["+test=quarter"]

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
