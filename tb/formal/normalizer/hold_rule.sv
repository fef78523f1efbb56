module hold_rule #(
  parameter bit CHECK = 1'b0,         // assert on a driver, else assume on a free input
  parameter int SPACING = 128
) (
  input logic          clk,
  input logic          rst,
  input logic          hold_valid,
  input logic [1023:0] hold_lanes,
  input logic [18:0]   hold_sum,
  input logic [6:0]    hold_qidx,
  input logic [2:0]    hold_head
);

  // LAST CYCLE
  logic          sampled = 1'b0;
  logic          last_rst;
  logic [1023:0] last_lanes;
  logic [18:0]   last_sum;
  logic [6:0]    last_qidx;
  logic [2:0]    last_head;
  logic [7:0]    since_valid;         // cycles since hold_valid, 255 after a reset

  always_ff @(posedge clk) begin
    sampled <= 1'b1;
    last_rst <= rst;
    last_lanes <= hold_lanes;
    last_sum <= hold_sum;
    last_qidx <= hold_qidx;
    last_head <= hold_head;
    if (rst) begin
      since_valid <= 8'hFF;
    end else if (hold_valid) begin
      since_valid <= 8'd0;
    end else if (since_valid != 8'hFF) begin
      since_valid <= since_valid + 8'd1;
    end
  end

  // RULE
  logic stable;
  logic change_allowed;
  logic spacing_kept;

  assign stable = (hold_lanes == last_lanes) & (hold_sum == last_sum) & (hold_qidx == last_qidx) & (hold_head == last_head);
  assign change_allowed = !sampled | stable | hold_valid | last_rst;
  assign spacing_kept = !sampled | !hold_valid | (since_valid >= 8'(SPACING - 1));

  if (CHECK) begin : check
    always_comb begin
      assert (change_allowed);
      assert (spacing_kept);
    end
  end else begin : constrain
    always_comb begin
      assume (change_allowed);
      assume (spacing_kept);
    end
  end

endmodule
