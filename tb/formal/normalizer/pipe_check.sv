module pipe_check (
  input logic         clk,
  input logic         rst,
  input logic         tok_valid,
  input logic [2:0]   tok_head,
  input logic [1:0]   tok_kind,
  input logic [6:0]   tok_index,
  input logic [255:0] tok_data,
  input logic         cfg_enable,
  input logic         cfg_hold,
  input logic [2:0]   cfg_head,
  input logic [15:0]  cfg_scale,
  input logic         bias_we,
  input logic [5:0]   bias_row,
  input logic [239:0] bias_data
);

  // RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
    end
  end

  // PIPE
  attn_pipe #(
    .INDEX(1)
  ) pipe (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .tok_valid       (tok_valid),
    .tok_head        (tok_head),
    .tok_kind        (tok_kind),
    .tok_index       (tok_index),
    .tok_data        (tok_data),
    .cfg_enable      (cfg_enable),
    .cfg_hold        (cfg_hold),
    .cfg_head        (cfg_head),
    .cfg_scale       (cfg_scale),
    .bias_we         (bias_we),
    .bias_row        (bias_row),
    .bias_data       (bias_data),
    .busy            (),
    .full_waiting    (),
    .filling         (),
    .ev_token_overrun(),
    .ev_sequence     (),
    .ev_nan          (),
    .res_valid       (),
    .res_head        (),
    .res_index       (),
    .res_half        (),
    .res_data        ()
  );

  // RULE ON THE ACCUMULATOR INPUT
  last_spacing #(
    .CHECK(1'b1)
  ) input_rule (
    .clk     (clk),
    .rst     (rst),
    .advance (pipe.advance_accum),
    .in_valid(pipe.p_valid),
    .in_last (pipe.p_last)
  );

endmodule
