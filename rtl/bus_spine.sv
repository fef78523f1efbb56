// Token and result bus pass-through with the token tap and the result slot fill.
module bus_spine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         tok_in_valid,
  input  logic [2:0]   tok_in_head,
  input  logic [1:0]   tok_in_kind,
  input  logic [6:0]   tok_in_index,
  input  logic [255:0] tok_in_data,
  output logic         tok_out_valid,
  output logic [2:0]   tok_out_head,
  output logic [1:0]   tok_out_kind,
  output logic [6:0]   tok_out_index,
  output logic [255:0] tok_out_data,

  output logic         tap_valid,
  output logic [2:0]   tap_head,
  output logic [1:0]   tap_kind,
  output logic [6:0]   tap_index,
  output logic [255:0] tap_data,

  input  logic         res_in_valid,
  input  logic [2:0]   res_in_head,
  input  logic [6:0]   res_in_index,
  input  logic         res_in_half,
  input  logic [255:0] res_in_data,
  output logic         res_out_valid,
  output logic [2:0]   res_out_head,
  output logic [6:0]   res_out_index,
  output logic         res_out_half,
  output logic [255:0] res_out_data,

  input  logic         fill_valid,
  input  logic [266:0] fill_beat,    // {head, index, half, data}
  output logic         fill_taken
);

  localparam int TOKEN_BITS = 268;
  localparam int RESULT_BITS = 267;

  // WEST REGISTERS
  logic                   tok_west_valid;
  logic [TOKEN_BITS-1:0]  tok_west_beat;
  logic                   res_west_valid;
  logic [RESULT_BITS-1:0] res_west_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_west_valid <= 1'b0;
      res_west_valid <= 1'b0;
    end else begin
      tok_west_valid <= tok_in_valid;
      res_west_valid <= res_in_valid;
    end
  end

  // The beat fields load only with a valid beat, since idle fields carry no
  // meaning and the 535 flip-flops of a stage would otherwise be clocked.
  // They also load during reset, so that every field is known after it.
  logic tok_west_clk;
  logic res_west_clk;

  clock_gate tok_west_gate (
    .clk        (clk),
    .enable     (tok_in_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (tok_west_clk)
  );

  clock_gate res_west_gate (
    .clk        (clk),
    .enable     (res_in_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (res_west_clk)
  );

  always_ff @(posedge tok_west_clk) begin
    tok_west_beat <= {tok_in_head, tok_in_kind, tok_in_index, tok_in_data};
  end

  always_ff @(posedge res_west_clk) begin
    res_west_beat <= {res_in_head, res_in_index, res_in_half, res_in_data};
  end

  // TOKEN TAP
  assign tap_valid = tok_west_valid;
  assign {tap_head, tap_kind, tap_index, tap_data} = tok_west_beat;

  // MIDDLE REGISTERS
  logic                   tok_middle_valid;
  logic [TOKEN_BITS-1:0]  tok_middle_beat;
  logic                   res_middle_valid;
  logic [RESULT_BITS-1:0] res_middle_beat;

  assign fill_taken = fill_valid & !res_west_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_middle_valid <= 1'b0;
      res_middle_valid <= 1'b0;
    end else begin
      tok_middle_valid <= tok_west_valid;
      res_middle_valid <= res_west_valid | fill_valid;
    end
  end

  logic tok_middle_clk;
  logic res_middle_clk;

  clock_gate tok_middle_gate (
    .clk        (clk),
    .enable     (tok_west_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (tok_middle_clk)
  );

  clock_gate res_middle_gate (
    .clk        (clk),
    .enable     (res_west_valid | fill_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (res_middle_clk)
  );

  always_ff @(posedge tok_middle_clk) begin
    tok_middle_beat <= tok_west_beat;
  end

  always_ff @(posedge res_middle_clk) begin
    res_middle_beat <= fill_taken ? fill_beat : res_west_beat;
  end

  // EAST REGISTERS
  logic                   tok_east_valid;
  logic [TOKEN_BITS-1:0]  tok_east_beat;
  logic                   res_east_valid;
  logic [RESULT_BITS-1:0] res_east_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_east_valid <= 1'b0;
      res_east_valid <= 1'b0;
    end else begin
      tok_east_valid <= tok_middle_valid;
      res_east_valid <= res_middle_valid;
    end
  end

  logic tok_east_clk;
  logic res_east_clk;

  clock_gate tok_east_gate (
    .clk        (clk),
    .enable     (tok_middle_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (tok_east_clk)
  );

  clock_gate res_east_gate (
    .clk        (clk),
    .enable     (res_middle_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (res_east_clk)
  );

  always_ff @(posedge tok_east_clk) begin
    tok_east_beat <= tok_middle_beat;
  end

  always_ff @(posedge res_east_clk) begin
    res_east_beat <= res_middle_beat;
  end

  assign tok_out_valid = tok_east_valid;
  assign {tok_out_head, tok_out_kind, tok_out_index, tok_out_data} = tok_east_beat;
  assign res_out_valid = res_east_valid;
  assign {res_out_head, res_out_index, res_out_half, res_out_data} = res_east_beat;

endmodule
