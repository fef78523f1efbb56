module last_spacing #(
  parameter bit CHECK = 1'b0,         // assert on a driver, else assume on a free input
  parameter int SPACING = 128
) (
  input logic clk,
  input logic rst,
  input logic advance,
  input logic in_valid,
  input logic in_last
);

  // ADVANCES SINCE THE LAST KEY
  logic       sampled = 1'b0;
  logic       accepted;
  logic [7:0] since_last;             // 255 after a reset

  assign accepted = advance & in_valid & in_last;

  always_ff @(posedge clk) begin
    sampled <= 1'b1;
    if (rst) begin
      since_last <= 8'hFF;
    end else if (accepted) begin
      since_last <= 8'd0;
    end else if (advance & (since_last != 8'hFF)) begin
      since_last <= since_last + 8'd1;
    end
  end

  // RULE
  logic spacing_kept;

  assign spacing_kept = !sampled | !accepted | (since_last >= 8'(SPACING - 1));

  if (CHECK) begin : check
    always_comb begin
      assert (spacing_kept);
    end
  end else begin : constrain
    always_comb begin
      assume (spacing_kept);
    end
  end

endmodule
