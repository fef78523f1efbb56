// Division of each lane by the normalizer sum, rounded once to BF16.
module normalizer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         hold_valid,
  input  logic [1023:0] hold_lanes,
  input  logic [18:0]  hold_sum,
  input  logic [6:0]   hold_qidx,
  input  logic [2:0]   hold_head,
  output logic         res_valid,
  output logic [2:0]   res_head,
  output logic [6:0]   res_index,
  output logic         res_half,
  output logic [255:0] res_data
);

  localparam int ENGINES = 4;
  localparam int ROUNDS = 8;
  localparam int QUOTIENT_BITS = 10;

  // SEQUENCE
  // A round takes a cycle to select the lane, one for its magnitude, one to
  // find its leading one, one to align and ten to divide. Engine e divides
  // lane 4r+e in round r, so rounds 0 to 3 give the half 0 beat.
  localparam logic [3:0] LAST_STEP = 4'(QUOTIENT_BITS + 3);

  logic       active;
  logic [2:0] round;
  logic [7:0] round_select;        // one-hot round, for the lane select
  logic [3:0] step;
  logic       select;
  logic       negate;
  logic       normalize;
  logic       align;
  logic       first_round;
  logic       pack;
  logic [2:0] pack_round;

  assign select = active & (step == 4'd0);
  assign negate = active & (step == 4'd1);
  assign normalize = active & (step == 4'd2);
  assign align = active & (step == 4'd3);
  assign first_round = (round == 3'd0);

  // STEP GATES
  // Each group loads at one step of a round, once in 14 cycles.
  logic select_clk;
  logic negate_clk;
  logic normalize_clk;
  logic divide_clk;

  clock_gate select_gate (
    .clk        (clk),
    .enable     (select),
    .test_enable(test_enable),
    .gated_clk  (select_clk)
  );

  clock_gate negate_gate (
    .clk        (clk),
    .enable     (negate),
    .test_enable(test_enable),
    .gated_clk  (negate_clk)
  );

  clock_gate normalize_gate (
    .clk        (clk),
    .enable     (normalize),
    .test_enable(test_enable),
    .gated_clk  (normalize_clk)
  );

  clock_gate divide_gate (
    .clk        (clk),
    .enable     (active & (step >= 4'd3)),
    .test_enable(test_enable),
    .gated_clk  (divide_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      round <= 3'd0;
      round_select <= 8'd0;
      step <= 4'd0;
      pack <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      pack <= active & (step == LAST_STEP);
      res_valid <= pack & (pack_round[1:0] == 2'd3);
      if (hold_valid) begin
        active <= 1'b1;
        round <= 3'd0;
        round_select <= 8'd1;
        step <= 4'd0;
      end else if (active) begin
        if (step == LAST_STEP) begin
          step <= 4'd0;
          round <= round + 3'd1;
          round_select <= {round_select[6:0], 1'b0};
          if (round == 3'(ROUNDS - 1)) begin
            active <= 1'b0;
          end
        end else begin
          step <= step + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active & (step == LAST_STEP)) begin
      pack_round <= round;
    end
  end

  // DIVISOR
  logic [4:0]  sum_top;
  logic [30:0] divisor;
  logic [4:0]  divisor_top;

  always_comb begin
    sum_top = 5'd0;
    for (int b = 0; b < 19; b++) begin
      if (hold_sum[b]) begin
        sum_top = 5'(b);
      end
    end
  end

  always_ff @(posedge select_clk) begin
    if (first_round) begin
      divisor_top <= sum_top;
    end
  end

  always_ff @(posedge negate_clk) begin
    if (first_round) begin
      divisor <= 31'(hold_sum) << (5'd30 - divisor_top);
    end
  end

  // ENGINES
  logic [15:0] result [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    logic signed [31:0] lane_word;
    logic signed [31:0] lane;
    logic [30:0]        magnitude;
    logic [4:0]         leading;
    logic [4:0]         alignment;     // 30 - leading one
    logic [31:0]        remainder;
    logic [32:0]        difference;
    logic [QUOTIENT_BITS-1:0] quotient;
    logic               lane_sign;
    logic               lane_zero;
    logic [4:0]         lane_top;

    // lane select
    always_comb begin
      lane_word = '0;
      for (int r = 0; r < ROUNDS; r++) begin
        lane_word = lane_word | ({32{round_select[r]}} & hold_lanes[32*(ENGINES*r + e) +: 32]);
      end
    end

    always_ff @(posedge select_clk) begin
      lane <= lane_word;
    end

    // magnitude
    // The pack of the last round has taken the sign, zero and top of its
    // lane by now, so they are loaded here and not at the align step.
    always_ff @(posedge negate_clk) begin
      magnitude <= lane[31] ? 31'(-lane) : lane[30:0];
      lane_sign <= lane[31];
    end

    // leading one
    always_comb begin
      leading = 5'd0;
      for (int b = 0; b < 31; b++) begin
        if (magnitude[b]) begin
          leading = 5'(b);
        end
      end
    end

    always_ff @(posedge normalize_clk) begin
      alignment <= 5'd30 - leading;
      lane_zero <= (magnitude == 31'd0);
      lane_top <= leading;
    end

    assign difference = {1'b0, remainder} - {2'b00, divisor};

    // restoring divide, one quotient bit per cycle
    always_ff @(posedge divide_clk) begin
      if (align) begin
        remainder <= 32'(magnitude << alignment);
      end else begin
        if (!difference[32]) begin
          remainder <= difference[31:0] << 1;
        end else begin
          remainder <= remainder << 1;
        end
        quotient <= {quotient[QUOTIENT_BITS-2:0], !difference[32]};
      end
    end

    // round to nearest even
    logic       integer_bit;
    logic [6:0] fraction;
    logic       guard;
    logic       sticky;
    logic       round_up;
    logic [7:0] rounded;
    logic [7:0] exponent;

    assign integer_bit = quotient[QUOTIENT_BITS-1];
    assign fraction = integer_bit ? quotient[8:2] : quotient[7:1];
    assign guard = integer_bit ? quotient[1] : quotient[0];
    assign sticky = (integer_bit & quotient[0]) | (remainder != 32'd0);
    assign round_up = guard & (sticky | fraction[0]);
    assign rounded = {1'b0, fraction} + 8'(round_up);
    assign exponent = 8'd123 + 8'(lane_top) - 8'(divisor_top) - 8'(!integer_bit) + 8'(rounded[7]);

    always_comb begin
      if (lane_zero) begin
        result[e] = 16'h0000;
      end else begin
        result[e] = {lane_sign, exponent, rounded[6:0]};
      end
    end
  end

  // RESULT BEAT
  logic clk_result;

  clock_gate gate_result (
    .clk        (clk),
    .enable     (pack),
    .test_enable(test_enable),
    .gated_clk  (clk_result)
  );

  always_ff @(posedge clk_result) begin
    for (int s = 0; s < 4; s++) begin
      if (pack_round[1:0] == 2'(s)) begin
        for (int e = 0; e < ENGINES; e++) begin
          res_data[16*(ENGINES*s + e) +: 16] <= result[e];
        end
      end
    end
    res_half <= pack_round[2];
  end

  // The hold registers change only at the end of the next query, at least
  // 128 cycles on, so both beats take their head and index from them.
  assign res_head = hold_head;
  assign res_index = hold_qidx;

endmodule
