// Reset synchronizer of two flip-flops with a scan bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion passes through both stages as well as release, so that every
  // reset flip-flop downstream sees the change on a timed path.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = scan_mode ? !rst_n : !second_stage;

endmodule
