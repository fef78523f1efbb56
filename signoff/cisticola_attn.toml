include = "signoff/cisticola_attn.limits.toml"
design = "design.json"
related_clocks = [["clk", "ctl_clk"]]

[vars]
build = "build/cisticola_attn"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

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

# PORTS
# Scan ports take 20% of the period of their chain's clock in every mode, and
# in shift every port does.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and the chains stitched in the layout"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer on its own clock, which passes assertion and release"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of both responses is always 0"

# BENCHES
[[extra_bench]]
top = "error_stop_tb"
files = ["models/fakeram_256x128.sv", "models/fakeram7_64x256.sv", "tb/attn_bench_pkg.sv", "tb/error_stop_tb.sv"]
plusargs = ["+test=regs", "+test=edges", "+test=stop", "+test=resets"]

