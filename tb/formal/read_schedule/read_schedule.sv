// One head pipe beside a model of its macro reads with read_next stuck at 1.
module read_schedule #(
  parameter int MACRO = 1,        // 1 is the high Q macro, 3 the high K macro
  parameter bit FIRST_ONLY = 1,   // the word is taken with the first key only
  parameter bit REACH = 0         // claim instead that no word is taken after a read
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         tok_valid,
  input  logic [2:0]   tok_head,
  input  logic [1:0]   tok_kind,
  input  logic [6:0]   tok_index,
  input  logic [255:0] tok_data,
  input  logic         cfg_enable,
  input  logic         cfg_hold,
  input  logic [2:0]   cfg_head,
  input  logic [15:0]  cfg_scale,
  input  logic         bias_we,
  input  logic [5:0]   bias_row,
  input  logic [239:0] bias_data
);

  // PIPE
  logic         busy;
  logic         full_waiting;
  logic         filling;
  logic         ev_token_overrun;
  logic         ev_sequence;
  logic         ev_nan;
  logic         res_valid;
  logic [2:0]   res_head;
  logic [6:0]   res_index;
  logic         res_half;
  logic [255:0] res_data;

  attn_pipe #(
    .INDEX(0)
  ) u_pipe (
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
    .busy            (busy),
    .full_waiting    (full_waiting),
    .filling         (filling),
    .ev_token_overrun(ev_token_overrun),
    .ev_sequence     (ev_sequence),
    .ev_nan          (ev_nan),
    .res_valid       (res_valid),
    .res_head        (res_head),
    .res_index       (res_index),
    .res_half        (res_half),
    .res_data        (res_data)
  );

  // RESET AT START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // MACRO PINS
  logic       ce;
  logic       we;
  logic [7:0] address;

  assign ce = u_pipe.launch_ce[MACRO];
  assign we = u_pipe.launch_we[MACRO];
  assign address = u_pipe.launch_address[MACRO];

  // The mutant launch register loads write_next | 1 out of reset, and its
  // we and address are those of the pipe.
  logic mutant_ce;

  always_ff @(posedge clk) begin
    if (rst) begin
      mutant_ce <= 1'b0;
    end else begin
      mutant_ce <= 1'b1;
    end
  end

  // READ TRACKING
  // The done flags start at 0 because both designs power up in the same
  // state, so their macro outputs agree until the first read of either.
  logic       original_read;
  logic       mutant_read;
  logic       write;
  logic       original_done = 1'b0;
  logic [7:0] original_address;
  logic       written;          // row written since the last original read
  logic       mutant_done = 1'b0;
  logic [7:0] mutant_address;
  logic       mutant_stale;     // row written between the two last reads

  assign original_read = ce & !we;
  assign mutant_read = mutant_ce & !we;
  assign write = ce & we;

  always_ff @(posedge clk) begin
    if (original_read) begin
      original_done <= 1'b1;
      original_address <= address;
      written <= 1'b0;
    end else if (write & (address == original_address)) begin
      written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mutant_read) begin
      mutant_done <= 1'b1;
      mutant_address <= address;
      mutant_stale <= !original_read & written;
    end
  end

  // CAPTURE
  // Taken from the score unit inputs that enable its stage 1 and query
  // clock gates. The check sits in the cycle before the capturing edge, when
  // the macro output holds the reads of earlier edges only.
  logic capture;

  assign capture = u_pipe.u_score.advance & u_pipe.u_score.in_valid & (u_pipe.u_score.in_first | !FIRST_ONLY);

  // CHECKS
  if (REACH) begin : reach
    always_comb begin
      assert (!(capture & original_done));
    end
  end else begin : same_word
    always_comb begin
      if (capture) begin
        assert (mutant_done == original_done);
      end
      if (capture & original_done) begin
        assert (mutant_address == original_address);
        assert (!mutant_stale);
      end
    end
  end

endmodule
