// Exact FP8 query-key dot product, scaled to a signed 16-bit log2 score.
module score_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         advance,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [6:0]   in_qidx,
  input  logic [6:0]   in_kidx,
  input  logic [255:0] q_rdata,     // valid with in_first only
  input  logic [255:0] k_rdata,
  input  logic [15:0]  scale,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [6:0]   out_qidx,
  output logic [6:0]   out_kidx,
  output logic [15:0]  out_score
);

  localparam int DIMS = 32;
  localparam int STAGES = 8;
  localparam int DOT_BITS = 42;
  localparam int PRODUCT_BITS = 58;

  // TREE SHAPE
  // Each level of carry-save adders turns three words into two.
  function automatic int reduced(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int operands(int start, int levels);
    int count = start;
    for (int i = 0; i < levels; i++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int offset(int start, int levels);
    int total = 0;
    int count = start;
    for (int i = 0; i < levels; i++) begin
      total += count;
      count = reduced(count);
    end
    return total;
  endfunction

  function automatic int bit_count(logic [PRODUCT_BITS-1:0] mask);
    int total = 0;
    for (int b = 0; b < PRODUCT_BITS; b++) begin
      total += int'(mask[b]);
    end
    return total;
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] pack(logic [PRODUCT_BITS-1:0] value, logic [PRODUCT_BITS-1:0] mask);
    int k = 0;
    pack = '0;
    for (int b = 0; b < PRODUCT_BITS; b++) begin
      if (mask[b]) begin
        pack[k] = value[b];
        k++;
      end
    end
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] unpack(logic [PRODUCT_BITS-1:0] value, logic [PRODUCT_BITS-1:0] mask);
    int k = 0;
    unpack = '0;
    for (int b = 0; b < PRODUCT_BITS; b++) begin
      if (mask[b]) begin
        unpack[b] = value[k];
        k++;
      end
    end
  endfunction

  // SIDEBAND
  logic [STAGES:1]   valid;
  logic [STAGES-1:0] entering;
  logic [15:0]       side [1:STAGES];   // first, last, qidx, kidx

  assign entering = {valid[STAGES-1:1], in_valid};

  // STAGE CLOCKS
  logic [STAGES:1] stage_clk;
  logic            side_clk;
  logic            query_clk;
  logic            scale_clk;

  clock_gate side_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(side_clk)
  );

  for (genvar i = 1; i <= STAGES; i++) begin : stage_gate
    clock_gate gate (
      .clk(clk),
      .enable(advance & entering[i-1]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[i])
    );
  end

  clock_gate query_gate (
    .clk(clk),
    .enable(advance & in_valid & in_first),
    .test_enable(test_enable),
    .gated_clk(query_clk)
  );

  // The copy is taken again when the first key of a query reaches the
  // multiplier, because the next window can enter with a new scale while
  // the last keys of the previous one are still in the tree.
  clock_gate scale_gate (
    .clk(clk),
    .enable(advance & valid[4] & side[4][15]),
    .test_enable(test_enable),
    .gated_clk(scale_clk)
  );

  // SIDEBAND REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= entering;
    end
  end

  always_ff @(posedge side_clk) begin
    side[1] <= {in_first, in_last, in_qidx, in_kidx};
    for (int i = 2; i <= STAGES; i++) begin
      side[i] <= side[i-1];
    end
  end

  // STAGE 1: DECODE
  // Each element is kept as sign, mantissa M and exponent E = max(e, 1),
  // with M = 0 for the NaN codes. The key keeps the sign of the product
  // in place of its own.
  function automatic logic [8:0] decode(logic [7:0] code);
    logic [3:0] exponent;

    exponent = code[6:3];
    return {code[7], (code[6:0] == 7'h7F) ? 4'd0 : {exponent != 4'd0, code[2:0]}, exponent[3:1], exponent[0] | (exponent == 4'd0)};
  endfunction

  logic [8:0]  k_element [DIMS];
  logic [8:0]  q_element [DIMS];   // held for the 128 keys of a query
  logic [15:0] query_scale;

  always_ff @(posedge stage_clk[1]) begin
    for (int d = 0; d < DIMS; d++) begin
      k_element[d] <= decode(k_rdata[8*d +: 8]) ^ {in_first ? q_rdata[8*d+7] : q_element[d][8], 8'd0};
    end
  end

  always_ff @(posedge query_clk) begin
    for (int d = 0; d < DIMS; d++) begin
      q_element[d] <= decode(q_rdata[8*d +: 8]);
    end
    query_scale <= scale;
  end

  // STAGE 2: MULTIPLY
  // A negative product is carried as the ones' complement of its magnitude,
  // and the count of negative lanes supplies the missing ones in the tree.
  // The first step of the alignment shift is taken here.
  logic [DIMS-1:0] negative;
  logic [5:0]      negative_total;
  logic [9:0]      lane_word [DIMS];    // bit 9 is the sign
  logic [3:0]      lane_shift [DIMS];   // in steps of 2
  logic [5:0]      negative_count;

  for (genvar d = 0; d < DIMS; d++) begin : lane
    logic [7:0] magnitude;
    logic [7:0] ones;
    logic [4:0] shift;

    assign negative[d] = k_element[d][8];
    assign magnitude = q_element[d][7:4] * k_element[d][7:4];
    assign ones = magnitude ^ {8{negative[d]}};
    assign shift = 5'(q_element[d][3:0] + k_element[d][3:0] - 5'd2);

    always_ff @(posedge stage_clk[2]) begin
      lane_word[d] <= shift[0] ? {negative[d], ones, negative[d]} : {negative[d], negative[d], ones};
      lane_shift[d] <= shift[4:1];
    end
  end

  always_comb begin
    negative_total = '0;
    for (int d = 0; d < DIMS; d++) begin
      negative_total += 6'(negative[d]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    negative_count <= negative_total;
  end

  // STAGE 3: ALIGN AND FIRST TREE LEVELS
  // The shift fills with the sign, so each term is the 36-bit ones'
  // complement of its aligned product, and bit 36 holds the inverted sign.
  // The 32 inverted sign bits stand for -32 x 2^36, which is 2^41 modulo
  // 2^42 and is restored after the final add.
  localparam int TERMS = DIMS + 1;
  localparam int TREE_A_LEVELS = 3;
  localparam int TREE_B_LEVELS = 5;

  // Bits that a tree node can hold, found by running the tree on masks.
  // Registers keep only these bits, so no flip-flop holds a constant.
  localparam int DOT_NODES = offset(TERMS, TREE_A_LEVELS + TREE_B_LEVELS + 1);

  typedef logic [DOT_BITS-1:0] dot_masks_t [DOT_NODES];

  function automatic dot_masks_t dot_masks();
    dot_masks_t mask;
    int         base;
    int         count;

    for (int d = 0; d < DIMS; d++) begin
      mask[d] = DOT_BITS'({37{1'b1}});
    end
    mask[DIMS] = DOT_BITS'(6'h3F);
    base = 0;
    count = TERMS;
    for (int l = 0; l < TREE_A_LEVELS + TREE_B_LEVELS; l++) begin
      for (int g = 0; g < count / 3; g++) begin
        mask[base + count + 2*g] = mask[base + 3*g] | mask[base + 3*g + 1] | mask[base + 3*g + 2];
        mask[base + count + 2*g + 1] = ((mask[base + 3*g] & mask[base + 3*g + 1]) | (mask[base + 3*g] & mask[base + 3*g + 2]) | (mask[base + 3*g + 1] & mask[base + 3*g + 2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        mask[base + count + 2*(count/3) + r] = mask[base + 3*(count/3) + r];
      end
      base += count;
      count = reduced(count);
    end
    return mask;
  endfunction

  localparam dot_masks_t DOT_MASK = dot_masks();

  localparam int A_OUT = operands(TERMS, TREE_A_LEVELS);
  localparam int A_NODES = offset(TERMS, TREE_A_LEVELS + 1);
  localparam int B_NODES = offset(A_OUT, TREE_B_LEVELS + 1);

  logic [DOT_BITS-1:0] tree_a [A_NODES];
  logic [DOT_BITS-1:0] partial_sum [A_OUT];

  for (genvar d = 0; d < DIMS; d++) begin : align
    logic        fill;
    logic [35:0] step [5];

    assign fill = lane_word[d][9];
    assign step[0] = {{26{fill}}, lane_word[d]};

    for (genvar k = 0; k < 4; k++) begin : shift
      localparam int AMOUNT = 2 << k;

      assign step[k+1] = lane_shift[d][k] ? {step[k][35-AMOUNT:0], {AMOUNT{fill}}} : step[k];
    end

    assign tree_a[d] = DOT_BITS'({~fill, step[4]});
  end

  assign tree_a[DIMS] = DOT_BITS'(negative_count);

  for (genvar l = 0; l < TREE_A_LEVELS; l++) begin : level_a
    localparam int IN_BASE = offset(TERMS, l);
    localparam int IN_COUNT = operands(TERMS, l);
    localparam int OUT_BASE = offset(TERMS, l + 1);

    for (genvar g = 0; g < IN_COUNT / 3; g++) begin : compress
      logic [DOT_BITS-1:0] x;
      logic [DOT_BITS-1:0] y;
      logic [DOT_BITS-1:0] z;

      assign x = tree_a[IN_BASE + 3*g];
      assign y = tree_a[IN_BASE + 3*g + 1];
      assign z = tree_a[IN_BASE + 3*g + 2];
      assign tree_a[OUT_BASE + 2*g] = x ^ y ^ z;
      assign tree_a[OUT_BASE + 2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < IN_COUNT % 3; r++) begin : pass
      assign tree_a[OUT_BASE + 2*(IN_COUNT/3) + r] = tree_a[IN_BASE + 3*(IN_COUNT/3) + r];
    end
  end

  for (genvar i = 0; i < A_OUT; i++) begin : partial
    localparam logic [DOT_BITS-1:0] MASK = DOT_MASK[A_NODES - A_OUT + i];
    localparam int BITS = bit_count(PRODUCT_BITS'(MASK));

    logic [BITS-1:0] held;

    always_ff @(posedge stage_clk[3]) begin
      held <= BITS'(pack(PRODUCT_BITS'(tree_a[A_NODES - A_OUT + i]), PRODUCT_BITS'(MASK)));
    end

    assign partial_sum[i] = DOT_BITS'(unpack(PRODUCT_BITS'(held), PRODUCT_BITS'(MASK)));
  end

  // STAGE 4: LAST TREE LEVELS
  logic [DOT_BITS-1:0] tree_b [B_NODES];
  logic [DOT_BITS-1:0] dot_pair [2];      // sum and carry

  for (genvar i = 0; i < A_OUT; i++) begin : load_b
    assign tree_b[i] = partial_sum[i];
  end

  for (genvar l = 0; l < TREE_B_LEVELS; l++) begin : level_b
    localparam int IN_BASE = offset(A_OUT, l);
    localparam int IN_COUNT = operands(A_OUT, l);
    localparam int OUT_BASE = offset(A_OUT, l + 1);

    for (genvar g = 0; g < IN_COUNT / 3; g++) begin : compress
      logic [DOT_BITS-1:0] x;
      logic [DOT_BITS-1:0] y;
      logic [DOT_BITS-1:0] z;

      assign x = tree_b[IN_BASE + 3*g];
      assign y = tree_b[IN_BASE + 3*g + 1];
      assign z = tree_b[IN_BASE + 3*g + 2];
      assign tree_b[OUT_BASE + 2*g] = x ^ y ^ z;
      assign tree_b[OUT_BASE + 2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < IN_COUNT % 3; r++) begin : pass
      assign tree_b[OUT_BASE + 2*(IN_COUNT/3) + r] = tree_b[IN_BASE + 3*(IN_COUNT/3) + r];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : total
    localparam logic [DOT_BITS-1:0] MASK = DOT_MASK[A_NODES - A_OUT + B_NODES - 2 + i];
    localparam int BITS = bit_count(PRODUCT_BITS'(MASK));

    logic [BITS-1:0] held;

    always_ff @(posedge stage_clk[4]) begin
      held <= BITS'(pack(PRODUCT_BITS'(tree_b[B_NODES - 2 + i]), PRODUCT_BITS'(MASK)));
    end

    assign dot_pair[i] = DOT_BITS'(unpack(PRODUCT_BITS'(held), PRODUCT_BITS'(MASK)));
  end

  // STAGE 5: DOT PRODUCT
  logic signed [DOT_BITS-1:0] dot;
  logic [15:0]                window_scale [2];   // two copies to halve the fanout

  always_ff @(posedge stage_clk[5]) begin
    dot <= (dot_pair[0] + dot_pair[1]) ^ (DOT_BITS'(1) << (DOT_BITS - 1));
  end

  always_ff @(posedge scale_clk) begin
    window_scale[0] <= query_scale;
    window_scale[1] <= query_scale;
  end

  // STAGE 6: SCALE PARTIAL PRODUCTS
  // Sixteen rows of the sign-extended dot product, one per scale bit, and
  // the rounding constant 2^23 as a seventeenth row.
  localparam int ROWS = 17;
  localparam int SCALE_LEVELS = 4;
  localparam int SCALE_NODES = offset(ROWS, SCALE_LEVELS + 1);

  typedef logic [PRODUCT_BITS-1:0] product_masks_t [SCALE_NODES];

  function automatic product_masks_t product_masks();
    product_masks_t mask;
    int             base;
    int                      count;

    for (int j = 0; j < 16; j++) begin
      mask[j] = {PRODUCT_BITS{1'b1}} << j;
    end
    mask[16] = PRODUCT_BITS'(1) << 23;
    base = 0;
    count = ROWS;
    for (int l = 0; l < SCALE_LEVELS; l++) begin
      for (int g = 0; g < count / 3; g++) begin
        mask[base + count + 2*g] = mask[base + 3*g] | mask[base + 3*g + 1] | mask[base + 3*g + 2];
        mask[base + count + 2*g + 1] = ((mask[base + 3*g] & mask[base + 3*g + 1]) | (mask[base + 3*g] & mask[base + 3*g + 2]) | (mask[base + 3*g + 1] & mask[base + 3*g + 2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        mask[base + count + 2*(count/3) + r] = mask[base + 3*(count/3) + r];
      end
      base += count;
      count = reduced(count);
    end
    return mask;
  endfunction

  localparam product_masks_t PRODUCT_MASK = product_masks();

  logic [PRODUCT_BITS-1:0] tree_c [SCALE_NODES];
  logic [PRODUCT_BITS-1:0] product_row [4];

  for (genvar j = 0; j < 16; j++) begin : row
    logic [DOT_BITS-1:0] mask;

    assign mask = {{21{window_scale[1][j]}}, {21{window_scale[0][j]}}};
    assign tree_c[j] = PRODUCT_BITS'($signed(dot & mask)) << j;
  end
  assign tree_c[16] = PRODUCT_BITS'(1) << 23;

  for (genvar l = 0; l < SCALE_LEVELS; l++) begin : level_c
    localparam int IN_BASE = offset(ROWS, l);
    localparam int IN_COUNT = operands(ROWS, l);
    localparam int OUT_BASE = offset(ROWS, l + 1);

    for (genvar g = 0; g < IN_COUNT / 3; g++) begin : compress
      logic [PRODUCT_BITS-1:0] x;
      logic [PRODUCT_BITS-1:0] y;
      logic [PRODUCT_BITS-1:0] z;

      assign x = tree_c[IN_BASE + 3*g];
      assign y = tree_c[IN_BASE + 3*g + 1];
      assign z = tree_c[IN_BASE + 3*g + 2];
      assign tree_c[OUT_BASE + 2*g] = x ^ y ^ z;
      assign tree_c[OUT_BASE + 2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < IN_COUNT % 3; r++) begin : pass
      assign tree_c[OUT_BASE + 2*(IN_COUNT/3) + r] = tree_c[IN_BASE + 3*(IN_COUNT/3) + r];
    end
  end

  // Below the first bit that two rows share, the last levels can raise no
  // carry toward the rounding point, so those bits are dropped as well.
  function automatic logic [PRODUCT_BITS-1:0] shared_bits();
    logic [PRODUCT_BITS-1:0] shared = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        shared |= PRODUCT_MASK[SCALE_NODES - 4 + i] & PRODUCT_MASK[SCALE_NODES - 4 + j];
      end
    end
    return shared;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] SHARED = shared_bits();
  localparam logic [PRODUCT_BITS-1:0] READ = ~((SHARED & -SHARED) - PRODUCT_BITS'(1));

  for (genvar i = 0; i < 4; i++) begin : product
    localparam logic [PRODUCT_BITS-1:0] MASK = PRODUCT_MASK[SCALE_NODES - 4 + i] & READ;
    localparam int BITS = bit_count(MASK);

    logic [BITS-1:0] held;

    always_ff @(posedge stage_clk[6]) begin
      held <= BITS'(pack(tree_c[SCALE_NODES - 4 + i], MASK));
    end

    assign product_row[i] = unpack(PRODUCT_BITS'(held), MASK);
  end

  // STAGE 7: LAST LEVELS AND LOW CARRY
  // Only the carry out of the 24 bits below the rounding point is kept.
  logic [PRODUCT_BITS-1:0] three_sum;
  logic [PRODUCT_BITS-1:0] three_carry;
  logic [PRODUCT_BITS-1:0] row_sum;
  logic [PRODUCT_BITS-1:0] row_carry;
  logic                    low_carry_next;
  logic [33:0]             high_sum;
  logic [33:0]             high_carry;
  logic                    low_carry;

  assign three_sum = product_row[0] ^ product_row[1] ^ product_row[2];
  assign three_carry = ((product_row[0] & product_row[1]) | (product_row[0] & product_row[2]) | (product_row[1] & product_row[2])) << 1;
  assign row_sum = three_sum ^ three_carry ^ product_row[3];
  assign row_carry = ((three_sum & three_carry) | (three_sum & product_row[3]) | (three_carry & product_row[3])) << 1;
  assign low_carry_next = 1'((25'(row_sum[23:0]) + 25'(row_carry[23:0])) >> 24);

  always_ff @(posedge stage_clk[7]) begin
    high_sum <= row_sum[PRODUCT_BITS-1:24];
    high_carry <= row_carry[PRODUCT_BITS-1:24];
    low_carry <= low_carry_next;
  end

  // STAGE 8: ROUND AND SATURATE
  logic [33:0] rounded;
  logic        in_range;

  assign rounded = high_sum + high_carry + 34'(low_carry);
  assign in_range = (rounded[33:15] == '0) | (rounded[33:15] == '1);

  always_ff @(posedge stage_clk[8]) begin
    if (in_range) begin
      out_score <= rounded[15:0];
    end else begin
      out_score <= rounded[33] ? 16'h8000 : 16'h7FFF;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_first = side[STAGES][15];
  assign out_last = side[STAGES][14];
  assign out_qidx = side[STAGES][13:7];
  assign out_kidx = side[STAGES][6:0];

endmodule
