include = "signoff/cisticola_attn.limits.toml"
design = "design.json"
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/cisticola_attn/synth.v"
def = "build/cisticola_attn/6_final.def"
gds = "build/cisticola_attn/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
