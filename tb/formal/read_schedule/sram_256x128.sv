// Stand-in for the SRAM wrapper whose read data takes any value in every cycle.
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  (* anyseq *) logic [127:0] any_data;

  assign rdata = any_data;

endmodule
