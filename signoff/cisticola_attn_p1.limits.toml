# Cisticola-ATTN one-pipe derivative (PIPES = 1), hardened flat in ASAP7 at 1.40 GHz.
# Targets from the requirements; eight instances abut west to east, one head each.
kind = "block"
kit = "asap7"
cells = 110000                    # ceiling: twice the estimate of about 55,000 cells (one pipe of about 47,000, spine and control about 8,000)

[limits]
ir_drop_pct = 2                   # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # power on M8 and M9

[power]
macro_mw.fakeram_256x128 = 1.5    # each SRAM
macro_mw.fakeram7_64x256 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"                      # core
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ctl_clk"                  # control, divided by 2 outside, synchronous to clk
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"                        # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORTS
[[timing.port]]
name = ["tok_in_*", "res_in_*"]   # abutted west neighbour
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["tok_out_*", "res_out_*"] # abutted east neighbour
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["s_axi_*", "irq"]         # fabric across the die, on ctl_clk
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]

[[timing.port]]
name = ["tok_out_*", "res_out_*"] # neighbour's input pin and a short wire
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_window_cycles"    # cycles per head per window, sustained
max = 17000

[[goal]]
figure = "die_area_um2"           # outline at RTL freeze 3.0: 139.212 x 208.818 um at 63% starting utilization
max = 29100

[[goal]]
figure = "power_mw"               # workload power at TT: eight one-pipe instances draw no more than four two-pipe ones at 135 mW
max = 67.5
