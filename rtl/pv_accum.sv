// Probability-weighted sum of V over the keys of a query, with shift rescale.
module pv_accum (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          advance,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [6:0]    in_qidx,
  input  logic [11:0]   in_p,
  input  logic [4:0]    in_shift,
  input  logic [2:0]    in_head,
  input  logic [255:0]  v_rdata,
  output logic          window_end,   // last accumulate of query 127
  output logic          hold_valid,   // hold registers loaded last cycle
  output logic [1023:0] hold_lanes,
  output logic [18:0]   hold_sum,
  output logic [6:0]    hold_qidx,
  output logic [2:0]    hold_head
);

  localparam int LANES = 32;
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int STAGES = 3;      // decode, product, align; then the accumulate

  // SIDEBAND
  logic [STAGES:1]   valid;
  logic [STAGES-1:1] first;
  logic [STAGES:1]   last;
  logic [11:0]       p [1:STAGES];
  logic [4:0]        shift [1:STAGES-1];
  logic [6:0]        qidx [1:STAGES+1];
  logic [2:0]        head [1:STAGES+1];
  logic [STAGES:0]   entering;

  assign entering = {valid, in_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= entering[STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first <= {first[STAGES-2:1], in_first};
      last <= {last[STAGES-1:1], in_last};
      p[1] <= in_p;
      shift[1] <= in_shift;
      qidx[1] <= in_qidx;
      head[1] <= in_head;
      for (int s = 2; s <= STAGES; s++) begin
        p[s] <= p[s-1];
      end
      shift[2] <= shift[1];
      for (int s = 2; s <= STAGES + 1; s++) begin
        qidx[s] <= qidx[s-1];
        head[s] <= head[s-1];
      end
    end
  end

  // STAGE CLOCKS
  logic [GROUPS-1:0] stage_clk [STAGES+1];
  logic              sum_clk;

  for (genvar s = 0; s <= STAGES; s++) begin : stage_gate
    for (genvar g = 0; g < GROUPS; g++) begin : group_gate
      clock_gate gate (
        .clk        (clk),
        .enable     (advance & entering[s]),
        .test_enable(test_enable),
        .gated_clk  (stage_clk[s][g])
      );
    end
  end

  clock_gate sum_gate (
    .clk        (clk),
    .enable     (advance & valid[STAGES]),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  // PROBABILITY COPIES
  // The product stage takes its own copy of p for every group of eight
  // lanes, to keep the load of 32 multipliers off the product path.
  logic [11:0] group_p [GROUPS];
  logic        group_p_zero [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : copy
    logic [11:0] value;
    logic        zero;

    always_ff @(posedge stage_clk[0][g]) begin
      value <= in_p;
      zero <= (in_p == 12'd0);
    end

    assign group_p[g] = value;
    assign group_p_zero[g] = zero;
  end

  // NORMALIZER SUM
  // The sum keeps its shift as one-hot selects like the lanes, and a first
  // key selects nothing. A shift of 24 or more empties the 19-bit sum, so the
  // last coarse select has no input here.
  logic [7:0]  sum_fine;
  logic [3:0]  sum_coarse;
  logic [18:0] sum_fine_shifted;
  logic [18:0] sum_kept;
  logic [18:0] sum;

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_fine <= 8'd1 << shift[2][2:0];
      sum_coarse <= first[2] ? 4'd0 : 4'd1 << shift[2][4:3];
    end
  end

  always_comb begin
    sum_fine_shifted = '0;
    for (int f = 0; f < 8; f++) begin
      sum_fine_shifted = sum_fine_shifted | ({19{sum_fine[f]}} & (sum >> f));
    end
    sum_kept = '0;
    for (int c = 0; c < 3; c++) begin
      sum_kept = sum_kept | ({19{sum_coarse[c]}} & (sum_fine_shifted >> (8 * c)));
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= sum_kept + 19'(p[STAGES]);
  end

  // LANES
  logic signed [31:0] lane_sum [LANES];

  for (genvar i = 0; i < LANES; i++) begin : lane
    localparam int G = i / GROUP_LANES;

    logic [7:0]         v_code;
    logic               sign;
    logic [3:0]         mantissa;
    logic [3:0]         alignment;     // 15 - E
    logic               negative;
    logic [15:0]        product;
    logic [3:0]         product_alignment;
    logic               product_negative;
    logic [24:0]        aligned;
    logic signed [24:0] term;
    logic [7:0]         fine;          // one-hot shift[2:0]
    logic [3:0]         coarse;        // one-hot shift[4:3], none for a first key
    logic signed [31:0] fine_shifted;
    logic signed [31:0] kept;
    logic signed [31:0] accumulator;

    // decode
    assign v_code = v_rdata[8*i +: 8];

    always_ff @(posedge stage_clk[0][G]) begin
      sign <= v_code[7] & (v_code[6:0] != 7'h00) & (v_code[6:0] != 7'h7F);
      mantissa <= (v_code[6:0] == 7'h7F) ? 4'd0 : {v_code[6:3] != 4'd0, v_code[2:0]};
      alignment <= (v_code[6:3] == 4'd0) ? 4'd14 : 4'd15 - v_code[6:3];
    end

    // product
    // A negative term is formed as ~((y * 2^9 - 1) >> n) with y = p * M,
    // which equals the floor of -y * 2^9 / 2^n, so nothing is negated.
    assign negative = sign & !group_p_zero[G];

    always_ff @(posedge stage_clk[1][G]) begin
      product <= group_p[G] * mantissa - 16'(negative);
      product_alignment <= alignment;
      product_negative <= negative;
    end

    // align
    // One right shift of x * 2^9 by 15 - E covers both exponent ranges,
    // since it equals x << (E - 6) for E of 6 or more.
    assign aligned = {product, {9{product_negative}}} >> product_alignment;

    always_ff @(posedge stage_clk[2][G]) begin
      term <= product_negative ? ~aligned : aligned;
      fine <= 8'd1 << shift[2][2:0];
      coarse <= first[2] ? 4'd0 : 4'd1 << shift[2][4:3];
    end

    // accumulate
    // Each lane keeps its shift as two one-hot selects, so that the shift
    // of the loop is two levels of AND-OR, and a first key selects nothing.
    always_comb begin
      fine_shifted = '0;
      for (int f = 0; f < 8; f++) begin
        fine_shifted = fine_shifted | ($signed({32{fine[f]}}) & (accumulator >>> f));
      end
      kept = '0;
      for (int c = 0; c < 4; c++) begin
        kept = kept | ($signed({32{coarse[c]}}) & (fine_shifted >>> (8 * c)));
      end
    end

    always_ff @(posedge stage_clk[3][G]) begin
      accumulator <= kept + 32'(term);
    end

    assign lane_sum[i] = accumulator;
  end

  // QUERY END
  logic capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      window_end <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      capture <= advance & valid[STAGES] & last[STAGES];
      window_end <= advance & valid[STAGES] & last[STAGES] & (qidx[STAGES] == 7'd127);
      hold_valid <= capture;
    end
  end

  // HOLD REGISTERS
  logic hold_clk;

  clock_gate hold_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < LANES; i++) begin
      hold_lanes[32*i +: 32] <= lane_sum[i];
    end
    hold_sum <= sum;
    hold_qidx <= qidx[STAGES+1];
    hold_head <= head[STAGES+1];
  end

endmodule
