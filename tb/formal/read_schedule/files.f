read_schedule.sv
sram_256x128.sv
icg_cell.sv
attn_pipe.sv
ingress_tap.sv
score_unit.sv
bias_gather.sv
online_softmax.sv
pv_accum.sv
normalizer.sv
clock_gate.sv
sram_64x256.sv
fakeram7_64x256.sv
