// Token tap that sorts this head's beats into the free window buffer.
module ingress_tap (
  input  logic         clk,
  input  logic         rst,
  input  logic         tok_valid,
  input  logic [2:0]   tok_head,
  input  logic [1:0]   tok_kind,
  input  logic [6:0]   tok_index,
  input  logic [255:0] tok_data,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_head,
  input  logic [1:0]   buffer_free,
  output logic         beat_q,         // this head's beat of that kind
  output logic         beat_k,
  output logic         beat_v,
  output logic         write_q,        // write in the next cycle
  output logic         write_k,
  output logic         write_v,
  output logic [7:0]   write_address,
  output logic         fill_start,
  output logic         fill_done,
  output logic         filling,
  output logic         fill_buffer,
  output logic         ev_token_overrun,
  output logic         ev_sequence,
  output logic         ev_nan
);

  localparam logic [1:0] KIND_Q = 2'd0;
  localparam logic [1:0] KIND_K = 2'd1;
  localparam logic [1:0] KIND_V = 2'd2;

  // BEAT DECODE
  logic       beat;
  logic       q_zero;
  logic [1:0] slot;                // kind 3 reads the V slot and is never taken
  logic [6:0] expected [3];
  logic [2:0] complete;            // every index of that kind written
  logic       in_order;

  assign beat = tok_valid & cfg_enable & (tok_head == cfg_head) & (tok_kind != 2'd3);
  assign beat_q = beat & (tok_kind == KIND_Q);
  assign beat_k = beat & (tok_kind == KIND_K);
  assign beat_v = beat & (tok_kind == KIND_V);
  assign q_zero = beat_q & (tok_index == 7'd0);
  assign slot = tok_kind[1] ? 2'd2 : {1'b0, tok_kind[0]};
  assign in_order = beat & !complete[slot] & (tok_index == expected[slot]);

  // TAP DECISION
  logic       free_any;
  logic       free_pick;
  logic       start;
  logic       restart;
  logic       accept;
  logic       write_buffer;
  logic [2:0] complete_next;

  assign free_any = |buffer_free;
  assign free_pick = !buffer_free[0];
  assign start = !filling & q_zero & free_any;
  assign restart = filling & !in_order & q_zero;
  assign accept = filling & in_order;
  assign write_buffer = filling ? fill_buffer : free_pick;

  always_comb begin
    complete_next = complete;
    if (tok_index == 7'd127) begin
      complete_next[slot] = 1'b1;
    end
  end

  assign fill_start = start;
  assign fill_done = accept & (&complete_next);

  // WRITE REQUEST
  logic written;

  assign written = start | restart | accept;
  assign write_q = written & beat_q;
  assign write_k = written & beat_k;
  assign write_v = written & beat_v;
  assign write_address = {write_buffer, tok_index};

  // TAP STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
    end else if (!cfg_enable) begin
      filling <= 1'b0;
    end else if (start | restart) begin
      filling <= 1'b1;
    end else if (fill_done) begin
      filling <= 1'b0;
    end else if (filling & beat & !in_order) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_buffer <= free_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (start | restart) begin
      expected[KIND_Q] <= 7'd1;
      expected[KIND_K] <= 7'd0;
      expected[KIND_V] <= 7'd0;
      complete <= 3'b000;
    end else if (accept) begin
      expected[slot] <= tok_index + 7'd1;
      complete <= complete_next;
    end
  end

  // NAN CHECK
  logic [31:0] nan_code;

  for (genvar d = 0; d < 32; d++) begin : dimension
    assign nan_code[d] = (tok_data[8*d +: 8] == 8'h7F) | (tok_data[8*d +: 8] == 8'hFF);
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_token_overrun <= 1'b0;
      ev_sequence <= 1'b0;
      ev_nan <= 1'b0;
    end else begin
      ev_token_overrun <= !filling & q_zero & !free_any;
      ev_sequence <= filling & beat & !in_order;
      ev_nan <= written & (|nan_code);
    end
  end

endmodule
