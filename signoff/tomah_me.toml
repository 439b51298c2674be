include = "signoff/tomah_me.limits.toml"
design = "design.json"

[files]
synth = "build/tomah_me/synth/tomah_me.v"
def = "build/tomah_me/final/6_final.def"
gds = "build/tomah_me/final/6_final.gds"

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
