// Relative-position bias lookup and saturating add into the scaled score.
module bias_gather #(
  parameter int SCORE_LATENCY = 8   // k_rdata to out_score in score_unit
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         advance,
  input  logic         advance_next,  // advance of the next cycle
  input  logic         in_valid,      // K address cycle
  input  logic [6:0]   in_qidx,
  input  logic [6:0]   in_kidx,
  input  logic         bias_we,
  input  logic [5:0]   bias_row,
  input  logic [239:0] bias_data,
  input  logic         score_valid,
  input  logic         score_first,
  input  logic         score_last,
  input  logic [6:0]   score_qidx,
  input  logic [15:0]  score,
  output logic         s_valid,
  output logic         s_first,
  output logic         s_last,
  output logic [6:0]   s_qidx,
  output logic [15:0]  s
);

  // The address stage is the last of the delay line, so the read lands in
  // the row register in the same cycle as the score.
  localparam int DELAY = SCORE_LATENCY - 1;

  // ROW AND ENTRY
  logic [1:0] dt_index;       // dt + 1
  logic [3:0] dh_index;       // dh + 7
  logic [3:0] dw_index;       // dw + 7
  logic [5:0] row;

  assign dt_index = 2'd1 + {1'b0, in_qidx[6]} - {1'b0, in_kidx[6]};
  assign dh_index = 4'd7 + {1'b0, in_qidx[5:3]} - {1'b0, in_kidx[5:3]};
  assign dw_index = 4'd7 + {1'b0, in_qidx[2:0]} - {1'b0, in_kidx[2:0]};
  assign row = 6'(dt_index * 4'd15) + 6'(dh_index);

  // DELAY LINE
  logic [DELAY:1] valid;
  logic [5:0]     row_delay [1:DELAY-1];
  logic [3:0]     entry_delay [1:DELAY+1];
  logic [14:0]    entry_select;       // one-hot dw + 7
  logic           read_valid;
  logic           line_clk;

  clock_gate line_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      read_valid <= 1'b0;
    end else if (advance) begin
      valid <= {valid[DELAY-1:1], in_valid};
      read_valid <= valid[DELAY];
    end
  end

  always_ff @(posedge line_clk) begin
    row_delay[1] <= row;
    entry_delay[1] <= dw_index;
    for (int i = 2; i < DELAY; i++) begin
      row_delay[i] <= row_delay[i-1];
    end
    for (int i = 2; i <= DELAY + 1; i++) begin
      entry_delay[i] <= entry_delay[i-1];
    end
    entry_select <= 15'(1) << entry_delay[DELAY+1];
  end

  // TABLE WRITE
  logic         write_clk;
  logic [239:0] write_data;
  logic         write_pending;

  clock_gate write_gate (
    .clk(clk),
    .enable(bias_we),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= bias_data;
  end

  // No reset here, so that a row committed just before a core reset is
  // still written.
  always_ff @(posedge clk) begin
    write_pending <= bias_we;
  end

  // TABLE MEMORY
  // The write takes the address register over the read, since writes come
  // only while the pipe is idle. The chip enable is registered from the
  // advance of the next cycle and the address stage valid that it will see,
  // so that a hold still stops the read in its own cycle.
  logic [5:0]   address;
  logic [5:0]   address_next;
  logic         read_wanted;
  logic         read_next;
  logic         enable;
  logic         table_clk;
  logic [239:0] table_word;
  logic [15:0]  unused_table_bits;

  assign address_next = bias_we ? bias_row : advance ? row_delay[DELAY-1] : address;

  always_ff @(posedge clk) begin
    address <= address_next;
  end

  // HELD ROW
  // A row stays the same for the eight keys of a key row, and the macro
  // output holds the last row read, so a read of that row again is skipped.
  // A table write or a core reset forgets the held row.
  logic       row_held;
  logic [5:0] held_row;

  assign read_wanted = !rst & advance_next & (advance ? valid[DELAY-1] : valid[DELAY]);
  assign read_next = read_wanted & !(row_held & (held_row == address_next));

  always_ff @(posedge clk) begin
    if (rst | bias_we) begin
      row_held <= 1'b0;
    end else if (read_next) begin
      row_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      held_row <= address_next;
    end
  end

  always_ff @(posedge clk) begin
    enable <= bias_we | read_next;
  end

  clock_gate table_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(table_clk)
  );

  sram_64x256 bias_table (
    .clk(table_clk),
    .ce(enable),
    .we(write_pending),
    .addr(address),
    .wdata({16'h0000, write_data}),
    .rdata({unused_table_bits, table_word})
  );

  // ROW REGISTER
  // Loads only when the macro output has changed since the last load.
  logic         read_done;        // a read at the last edge
  logic         row_stale;        // a read since the last load
  logic         row_load;
  logic         row_clk;
  logic [239:0] row_word;

  assign row_load = advance & read_valid & (read_done | row_stale);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      row_stale <= 1'b0;
    end else begin
      read_done <= enable & !write_pending;
      row_stale <= (read_done | row_stale) & !row_load;
    end
  end

  clock_gate row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_word <= table_word;
  end

  // SELECT AND ADD
  logic signed [15:0] bias;
  logic signed [16:0] sum;

  always_comb begin
    bias = '0;
    for (int j = 0; j < 15; j++) begin
      bias |= row_word[16*j +: 16] & {16{entry_select[j]}};
    end
  end

  assign sum = $signed(score) + bias;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else if (advance) begin
      s_valid <= score_valid;
    end
  end

  always_ff @(posedge line_clk) begin
    s_first <= score_first;
    s_last <= score_last;
    s_qidx <= score_qidx;
    if (sum[16] == sum[15]) begin
      s <= sum[15:0];
    end else begin
      s <= sum[16] ? 16'h8000 : 16'h7FFF;
    end
  end

endmodule
