include = "signoff/cisticola_attn_1g6.limits.toml"
design = "designs/cisticola_attn_1g6.json"
name = "cisticola_attn_1g6-trial"
related_clocks = [["clk", "ctl_clk"]]

[vars]
build = "build/cisticola_attn_1g6_trial"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE_FILE = "grades/cisticola_attn_1g6.tcl" }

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

# ECO
# The spare plan trial starts from the 1.6 GHz grade's own layout of RTL
# freeze 1.1, built in the trial's base folder, and changes metal and vias only.
[frozen]
start = "$build/base/build/cisticola_attn/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the trial patches the error stop into the spare cells of the 1.6 GHz grade's layout of RTL freeze 1.1 and reroutes the nets that it touches on M1 to M7"
