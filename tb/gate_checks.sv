`timescale 1ns/1ps

// HEAD PIPE
// Macro order is Q low, Q high, K low, K high, V low, V high.
module pipe_gate_checks (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        tok_valid,
  input  logic [2:0]  tok_head,
  input  logic [1:0]  tok_kind,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_head,

  input  logic [5:0]  macro_ce,
  input  logic [5:0]  macro_we,
  input  logic [5:0]  data_open,
  input  logic [5:0]  macro_open,

  input  logic        score_advance,
  input  logic [7:0]  score_entering,
  input  logic        score_in_valid,
  input  logic        score_in_first,
  input  logic        score_valid_4,
  input  logic        score_first_4,
  input  logic        score_side_open,
  input  logic [8:1]  score_stage_open,
  input  logic        query_open,
  input  logic        scale_open,

  input  logic        bias_advance,
  input  logic        bias_score_valid,
  input  logic        bias_read_valid,
  input  logic        table_ce,
  input  logic        table_we,
  input  logic [5:0]  table_address,
  input  logic        line_open,
  input  logic        write_open,
  input  logic        table_open,
  input  logic        row_open,

  input  logic        softmax_advance,
  input  logic [3:0]  softmax_entering,
  input  logic        softmax_side_open,
  input  logic [4:1]  softmax_stage_open,

  input  logic        accum_advance,
  input  logic [3:0]  accum_entering,
  input  logic        accum_capture,
  input  logic [15:0] accum_stage_open,    // stage s, group g at bit 4s+g
  input  logic        sum_open,
  input  logic        hold_open,

  input  logic        hold_valid,
  input  logic        select_open,
  input  logic        negate_open,
  input  logic        normalize_open,
  input  logic        divide_open,
  input  logic        result_open
);

  // Only the first failures of a checker are reported, because a gate stuck
  // open fails on nearly every edge and would fill the log.
  localparam int REPORT_LIMIT = 20;
  localparam int KEYS = 128;
  localparam int LAST_STEP = 13;
  localparam int ROUNDS = 8;

  int   failures = 0;
  logic armed = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $error("gate check: %s", message);
  endfunction

  // Checks start one edge after the first edge that sees the core reset,
  // because no register holds a known value before it.
  always @(posedge clk) begin
    if (rst === 1'b1 && !armed) begin
      armed <= 1'b1;
      $display("gate checks armed in %m");
    end
  end

  // MACRO ACCESSES
  logic [5:0] macro_read;
  logic [5:0] macro_write;
  logic       q_read;
  logic       k_read;
  logic       v_read;
  logic       kv_write;
  logic       any_write;
  logic       table_read;
  logic       table_write;

  assign macro_read = macro_ce & ~macro_we;
  assign macro_write = macro_ce & macro_we;
  assign q_read = macro_read[0] & macro_read[1];
  assign k_read = macro_read[2] & macro_read[3];
  assign v_read = macro_read[4] & macro_read[5];
  assign kv_write = |macro_write[5:2];
  assign any_write = |macro_write;
  assign table_read = table_ce & !table_we;
  assign table_write = table_ce & table_we;

  // BEATS OF THIS HEAD
  logic [5:0] head_beat;

  for (genvar m = 0; m < 6; m++) begin : beat_kind
    assign head_beat[m] = tok_valid & cfg_enable & (tok_head == cfg_head) & (tok_kind == 2'(m / 2));
  end

  // HISTORY
  // Each pending flag marks a new value at the source of a register (a read
  // at the macro pins or a load of the stage before) that the register has
  // not taken yet. A flag is set again at an edge where the register takes
  // the old value and the source loads a new one.
  logic [5:0]  data_open_before;
  logic        write_open_before;
  logic [5:0]  word_pending;
  logic [5:0]  word_taken;
  logic [8:1]  score_pending;
  logic        query_pending;
  logic        scale_pending;
  logic        row_pending;
  logic        table_held;
  logic [5:0]  table_held_row;
  logic [4:1]  softmax_pending;
  logic [15:0] accum_pending;
  logic [3:0]  accum_p_pending;
  logic        sum_pending;
  logic [7:0]  accumulates;
  logic        normalizer_active;
  logic [3:0]  normalizer_step;
  logic [2:0]  normalizer_round;
  logic        normalizer_pack;

  function automatic logic pending_next(input logic pending, input logic source, input logic sink);
    return !rst & (source | (pending & !sink));
  endfunction

  assign word_taken = {{2{accum_stage_open[0]}}, {2{score_stage_open[1]}}, {2{query_open}}};

  always @(posedge clk) begin
    data_open_before <= data_open;
    for (int m = 0; m < 6; m++) begin
      word_pending[m] <= pending_next(word_pending[m], macro_read[m], word_taken[m]);
    end

    write_open_before <= write_open;

    score_pending[1] <= pending_next(score_pending[1], k_read, score_stage_open[1]);
    for (int i = 2; i <= 8; i++) begin
      score_pending[i] <= pending_next(score_pending[i], score_stage_open[i-1], score_stage_open[i]);
    end
    query_pending <= pending_next(query_pending, q_read, query_open);
    scale_pending <= pending_next(scale_pending, query_open, scale_open);

    row_pending <= pending_next(row_pending, table_read, row_open);
    if (rst | table_write) begin
      table_held <= 1'b0;
    end else if (table_read) begin
      table_held <= 1'b1;
      table_held_row <= table_address;
    end

    softmax_pending[1] <= pending_next(softmax_pending[1], line_open & bias_score_valid, softmax_stage_open[1]);
    for (int i = 2; i <= 4; i++) begin
      softmax_pending[i] <= pending_next(softmax_pending[i], softmax_stage_open[i-1], softmax_stage_open[i]);
    end

    for (int g = 0; g < 4; g++) begin
      accum_pending[g] <= pending_next(accum_pending[g], v_read, accum_stage_open[g]);
      accum_p_pending[g] <= pending_next(accum_p_pending[g], softmax_stage_open[4], accum_stage_open[g]);
      for (int s = 1; s < 4; s++) begin
        accum_pending[4*s+g] <= pending_next(accum_pending[4*s+g], accum_stage_open[4*(s-1)+g], accum_stage_open[4*s+g]);
      end
    end
    sum_pending <= pending_next(sum_pending, accum_stage_open[8], sum_open);

    if (rst) begin
      accumulates <= 8'd0;
    end else begin
      accumulates <= (hold_open ? 8'd0 : accumulates) + 8'(accum_stage_open[12]);
    end

    if (rst) begin
      normalizer_active <= 1'b0;
      normalizer_step <= 4'd0;
      normalizer_round <= 3'd0;
      normalizer_pack <= 1'b0;
    end else begin
      normalizer_pack <= normalizer_active & (normalizer_step == 4'(LAST_STEP));
      if (hold_valid) begin
        normalizer_active <= 1'b1;
        normalizer_step <= 4'd0;
        normalizer_round <= 3'd0;
      end else if (normalizer_active) begin
        if (normalizer_step == 4'(LAST_STEP)) begin
          normalizer_step <= 4'd0;
          normalizer_round <= normalizer_round + 3'd1;
          if (normalizer_round == 3'(ROUNDS - 1)) normalizer_active <= 1'b0;
        end else begin
          normalizer_step <= normalizer_step + 4'd1;
        end
      end
    end
  end

  // CHECKS
  logic [8:1]  score_stage_expected;
  logic [4:1]  softmax_stage_expected;
  logic [15:0] accum_stage_expected;
  logic        stage_opens;

  for (genvar i = 1; i <= 8; i++) begin : score_expected
    assign score_stage_expected[i] = score_advance & score_entering[i-1];
  end

  for (genvar i = 1; i <= 4; i++) begin : softmax_expected
    assign softmax_stage_expected[i] = softmax_advance & softmax_entering[i-1];
  end

  for (genvar b = 0; b < 16; b++) begin : accum_expected
    assign accum_stage_expected[b] = accum_advance & accum_entering[b / 4];
  end

  assign stage_opens = score_side_open | (|score_stage_open) | query_open | scale_open | line_open
                     | softmax_side_open | (|softmax_stage_open) | (|accum_stage_open) | sum_open;

  always @(posedge clk) begin
    if (armed && test_enable !== 1'b1) begin
      // macros and their data registers
      for (int m = 0; m < 6; m++) begin
        assert (macro_open[m] === macro_ce[m])
          else fail($sformatf("macro %0d: gate %b against chip enable %b at the pins", m, macro_open[m], macro_ce[m]));
        assert (data_open[m] === head_beat[m])
          else fail($sformatf("macro %0d: data gate %b against a beat of its kind for this head %b", m, data_open[m], head_beat[m]));
        assert (!macro_write[m] || data_open_before[m])
          else fail($sformatf("macro %0d: write at the pins without a data load at the edge before", m));
        assert (!macro_read[m] || !word_pending[m] || word_taken[m])
          else fail($sformatf("macro %0d: read again before its last word was taken", m));
      end

      // hold cycles
      assert (!(kv_write && stage_opens)) else fail("a stage gate is open while a K or V macro is written");
      assert (score_side_open === score_advance) else fail("score side gate against the score advance");
      assert (line_open === bias_advance) else fail("bias line gate against the bias advance");
      assert (softmax_side_open === softmax_advance) else fail("softmax side gate against the softmax advance");
      assert (line_open || any_write) else fail("bias line gate closed with no macro write");
      assert (score_side_open || any_write) else fail("score side gate closed with no macro write");
      assert (softmax_side_open || any_write) else fail("softmax side gate closed with no macro write");

      // score unit
      for (int i = 1; i <= 8; i++) begin
        assert (score_stage_open[i] === score_stage_expected[i])
          else fail($sformatf("score stage %0d gate %b against an advancing key entering it", i, score_stage_open[i]));
        assert (!score_stage_open[i] || score_pending[i])
          else fail($sformatf("score stage %0d gate open with no new value at its source", i));
      end
      assert (query_open === (score_advance & score_in_valid & score_in_first))
        else fail($sformatf("query gate %b against the first key of a query entering stage 1", query_open));
      assert (!query_open || query_pending) else fail("query gate open with no new Q word out of the macros");
      assert (scale_open === (score_advance & score_valid_4 & score_first_4))
        else fail($sformatf("scale gate %b against the first key of a query entering stage 5", scale_open));
      assert (!scale_open || scale_pending) else fail("scale gate open with no query taken since the last copy");

      // bias gather
      assert (table_open === table_ce) else fail($sformatf("bias table gate %b against chip enable %b at the pins", table_open, table_ce));
      assert (!(table_read && table_held && table_address == table_held_row))
        else fail($sformatf("bias macro read at row %0d, which its output already holds", table_address));
      assert (write_open_before === table_write)
        else fail($sformatf("bias write data gate %b at the edge before a table write %b at the pins", write_open_before, table_write));
      assert (!row_open || row_pending) else fail("bias row gate open with no new row out of the macro");
      assert (row_open || !(bias_advance && bias_read_valid && row_pending)) else fail("bias row gate closed while a new row waits for its key");

      // online softmax
      for (int i = 1; i <= 4; i++) begin
        assert (softmax_stage_open[i] === softmax_stage_expected[i])
          else fail($sformatf("softmax stage %0d gate %b against an advancing key entering it", i, softmax_stage_open[i]));
        assert (!softmax_stage_open[i] || softmax_pending[i])
          else fail($sformatf("softmax stage %0d gate open with no new value at its source", i));
      end

      // P·V accumulate
      for (int b = 0; b < 16; b++) begin
        assert (accum_stage_open[b] === accum_stage_expected[b])
          else fail($sformatf("accumulate stage %0d group %0d gate %b against an advancing key entering it", b / 4, b % 4, accum_stage_open[b]));
        assert (!accum_stage_open[b] || accum_pending[b])
          else fail($sformatf("accumulate stage %0d group %0d gate open with no new value at its source", b / 4, b % 4));
      end
      for (int g = 0; g < 4; g++) begin
        assert (!accum_stage_open[g] || accum_p_pending[g])
          else fail($sformatf("accumulate group %0d decode gate open with no new probability", g));
        assert (sum_open === accum_stage_open[12+g])
          else fail($sformatf("sum gate %b against the lane accumulators of group %0d", sum_open, g));
      end
      assert (!sum_open || sum_pending) else fail("sum gate open with no new term at its source");
      assert (hold_open === accum_capture) else fail($sformatf("hold gate %b against the capture after a last key", hold_open));
      assert (hold_open === (accumulates == 8'(KEYS)))
        else fail($sformatf("hold gate %b after %0d accumulates of a query", hold_open, accumulates));

      // normalizer
      assert (select_open === (normalizer_active && normalizer_step == 4'd0))
        else fail($sformatf("normalizer select gate %b at step %0d", select_open, normalizer_step));
      assert (negate_open === (normalizer_active && normalizer_step == 4'd1))
        else fail($sformatf("normalizer negate gate %b at step %0d", negate_open, normalizer_step));
      assert (normalize_open === (normalizer_active && normalizer_step == 4'd2))
        else fail($sformatf("normalizer normalize gate %b at step %0d", normalize_open, normalizer_step));
      assert (divide_open === (normalizer_active && normalizer_step >= 4'd3))
        else fail($sformatf("normalizer divide gate %b at step %0d", divide_open, normalizer_step));
      assert (result_open === normalizer_pack)
        else fail($sformatf("normalizer result gate %b against the edge after a last divide step", result_open));
    end
  end

  final begin
    if (failures > REPORT_LIMIT) $display("gate check: %0d failures in %m, the first %0d reported", failures, REPORT_LIMIT);
  end

endmodule

// BUS SPINE
module spine_gate_checks (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic tok_in_valid,
  input  logic res_in_valid,
  input  logic fill_valid,
  input  logic tok_west_open,
  input  logic res_west_open,
  input  logic tok_middle_open,
  input  logic res_middle_open,
  input  logic tok_east_open,
  input  logic res_east_open
);

  localparam int REPORT_LIMIT = 20;

  int   failures = 0;
  logic armed = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $error("gate check: %s", message);
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b1 && !armed) begin
      armed <= 1'b1;
      $display("gate checks armed in %m");
    end
  end

  // VALID BEATS ON THEIR WAY EAST
  logic tok_middle_valid;
  logic tok_east_valid;
  logic res_middle_valid;
  logic res_east_valid;

  always @(posedge clk) begin
    tok_middle_valid <= !rst & tok_in_valid;
    tok_east_valid <= !rst & tok_middle_valid;
    res_middle_valid <= !rst & res_in_valid;
    res_east_valid <= !rst & (res_middle_valid | fill_valid);
  end

  // CHECKS
  // Every beat register also loads while the core reset is asserted, so that
  // its fields are known after reset.
  always @(posedge clk) begin
    if (armed && test_enable !== 1'b1) begin
      assert (tok_west_open === (tok_in_valid | rst))
        else fail($sformatf("token west gate %b with input valid %b in reset %b", tok_west_open, tok_in_valid, rst));
      assert (res_west_open === (res_in_valid | rst))
        else fail($sformatf("result west gate %b with input valid %b in reset %b", res_west_open, res_in_valid, rst));
      assert (tok_middle_open === (tok_middle_valid | rst))
        else fail($sformatf("token middle gate %b with a valid beat %b at its input in reset %b", tok_middle_open, tok_middle_valid, rst));
      assert (res_middle_open === (res_middle_valid | fill_valid | rst))
        else fail($sformatf("result middle gate %b with a valid beat %b or a fill %b at its input in reset %b", res_middle_open, res_middle_valid, fill_valid, rst));
      assert (tok_east_open === (tok_east_valid | rst))
        else fail($sformatf("token east gate %b with a valid beat %b at its input in reset %b", tok_east_open, tok_east_valid, rst));
      assert (res_east_open === (res_east_valid | rst))
        else fail($sformatf("result east gate %b with a valid beat %b at its input in reset %b", res_east_open, res_east_valid, rst));
    end
  end

  final begin
    if (failures > REPORT_LIMIT) $display("gate check: %0d failures in %m, the first %0d reported", failures, REPORT_LIMIT);
  end

endmodule

// RESULT QUEUES
// One queue a pipe, as many as the testbench's design has.
`ifdef ONE_PIPE
`define GATE_CHECK_QUEUES 1
`else
`define GATE_CHECK_QUEUES 2
`endif

module egress_gate_checks (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_enable,
  input  logic [`GATE_CHECK_QUEUES-1:0]        beat_valid,
  input  logic [`GATE_CHECK_QUEUES-1:0]        pop,
  input  logic [4*`GATE_CHECK_QUEUES-1:0]      entry_open    // queue p, entry e at bit 4p+e
);

  localparam int QUEUES = `GATE_CHECK_QUEUES;
  localparam int REPORT_LIMIT = 20;
  localparam int DEPTH = 4;

  int   failures = 0;
  logic armed = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $error("gate check: %s", message);
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b1 && !armed) begin
      armed <= 1'b1;
      $display("gate checks armed in %m");
    end
  end

  // QUEUE MODEL
  logic [2:0]        count [QUEUES];
  logic [1:0]        write_pointer [QUEUES];
  logic [QUEUES-1:0] push;

  for (genvar p = 0; p < QUEUES; p++) begin : queue
    assign push[p] = beat_valid[p] & (count[p] != 3'(DEPTH));

    always @(posedge clk) begin
      if (rst) begin
        count[p] <= 3'd0;
        write_pointer[p] <= 2'd0;
      end else begin
        count[p] <= count[p] + 3'(push[p]) - 3'(pop[p]);
        write_pointer[p] <= write_pointer[p] + 2'(push[p]);
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (armed && test_enable !== 1'b1) begin
      for (int p = 0; p < QUEUES; p++) begin
        for (int e = 0; e < DEPTH; e++) begin
          assert (!entry_open[4*p+e] || beat_valid[p])
            else fail($sformatf("queue %0d entry %0d gate open with no result beat", p, e));
          assert (entry_open[4*p+e] === (push[p] && write_pointer[p] == 2'(e)))
            else fail($sformatf("queue %0d entry %0d gate %b against a beat taken into that entry", p, e, entry_open[4*p+e]));
        end
      end
    end
  end

  final begin
    if (failures > REPORT_LIMIT) $display("gate check: %0d failures in %m, the first %0d reported", failures, REPORT_LIMIT);
  end

endmodule

// BINDINGS
bind attn_pipe pipe_gate_checks u_gate_checks (
  .clk               (clk),
  .rst               (rst),
  .test_enable       (test_enable),
  .tok_valid         (tok_valid),
  .tok_head          (tok_head),
  .tok_kind          (tok_kind),
  .cfg_enable        (cfg_enable),
  .cfg_head          (cfg_head),
  .macro_ce          ({macro[5].u_memory.ce, macro[4].u_memory.ce, macro[3].u_memory.ce,
                       macro[2].u_memory.ce, macro[1].u_memory.ce, macro[0].u_memory.ce}),
  .macro_we          ({macro[5].u_memory.we, macro[4].u_memory.we, macro[3].u_memory.we,
                       macro[2].u_memory.we, macro[1].u_memory.we, macro[0].u_memory.we}),
  .data_open         ({macro[5].data_gate.enable, macro[4].data_gate.enable, macro[3].data_gate.enable,
                       macro[2].data_gate.enable, macro[1].data_gate.enable, macro[0].data_gate.enable}),
  .macro_open        ({macro[5].macro_gate.enable, macro[4].macro_gate.enable, macro[3].macro_gate.enable,
                       macro[2].macro_gate.enable, macro[1].macro_gate.enable, macro[0].macro_gate.enable}),
  .score_advance     (u_score.advance),
  .score_entering    (u_score.entering),
  .score_in_valid    (u_score.in_valid),
  .score_in_first    (u_score.in_first),
  .score_valid_4     (u_score.valid[4]),
  .score_first_4     (u_score.side[4][15]),
  .score_side_open   (u_score.side_gate.enable),
  .score_stage_open  ({u_score.stage_gate[8].gate.enable, u_score.stage_gate[7].gate.enable,
                       u_score.stage_gate[6].gate.enable, u_score.stage_gate[5].gate.enable,
                       u_score.stage_gate[4].gate.enable, u_score.stage_gate[3].gate.enable,
                       u_score.stage_gate[2].gate.enable, u_score.stage_gate[1].gate.enable}),
  .query_open        (u_score.query_gate.enable),
  .scale_open        (u_score.scale_gate.enable),
  .bias_advance      (u_bias.advance),
  .bias_score_valid  (u_bias.score_valid),
  .bias_read_valid   (u_bias.read_valid),
  .table_ce          (u_bias.bias_table.ce),
  .table_we          (u_bias.bias_table.we),
  .table_address     (u_bias.bias_table.addr),
  .line_open         (u_bias.line_gate.enable),
  .write_open        (u_bias.write_gate.enable),
  .table_open        (u_bias.table_gate.enable),
  .row_open          (u_bias.row_gate.enable),
  .softmax_advance   (u_softmax.advance),
  .softmax_entering  (u_softmax.entering),
  .softmax_side_open (u_softmax.side_gate.enable),
  .softmax_stage_open({u_softmax.stage_gate[4].gate.enable, u_softmax.stage_gate[3].gate.enable,
                       u_softmax.stage_gate[2].gate.enable, u_softmax.stage_gate[1].gate.enable}),
  .accum_advance     (u_accum.advance),
  .accum_entering    (u_accum.entering),
  .accum_capture     (u_accum.capture),
  .accum_stage_open  ({u_accum.stage_gate[3].group_gate[3].gate.enable, u_accum.stage_gate[3].group_gate[2].gate.enable,
                       u_accum.stage_gate[3].group_gate[1].gate.enable, u_accum.stage_gate[3].group_gate[0].gate.enable,
                       u_accum.stage_gate[2].group_gate[3].gate.enable, u_accum.stage_gate[2].group_gate[2].gate.enable,
                       u_accum.stage_gate[2].group_gate[1].gate.enable, u_accum.stage_gate[2].group_gate[0].gate.enable,
                       u_accum.stage_gate[1].group_gate[3].gate.enable, u_accum.stage_gate[1].group_gate[2].gate.enable,
                       u_accum.stage_gate[1].group_gate[1].gate.enable, u_accum.stage_gate[1].group_gate[0].gate.enable,
                       u_accum.stage_gate[0].group_gate[3].gate.enable, u_accum.stage_gate[0].group_gate[2].gate.enable,
                       u_accum.stage_gate[0].group_gate[1].gate.enable, u_accum.stage_gate[0].group_gate[0].gate.enable}),
  .sum_open          (u_accum.sum_gate.enable),
  .hold_open         (u_accum.hold_gate.enable),
  .hold_valid        (u_normalizer.hold_valid),
  .select_open       (u_normalizer.select_gate.enable),
  .negate_open       (u_normalizer.negate_gate.enable),
  .normalize_open    (u_normalizer.normalize_gate.enable),
  .divide_open       (u_normalizer.divide_gate.enable),
  .result_open       (u_normalizer.gate_result.enable)
);

bind bus_spine spine_gate_checks u_gate_checks (
  .clk            (clk),
  .rst            (rst),
  .test_enable    (test_enable),
  .tok_in_valid   (tok_in_valid),
  .res_in_valid   (res_in_valid),
  .fill_valid     (fill_valid),
  .tok_west_open  (tok_west_gate.enable),
  .res_west_open  (res_west_gate.enable),
  .tok_middle_open(tok_middle_gate.enable),
  .res_middle_open(res_middle_gate.enable),
  .tok_east_open  (tok_east_gate.enable),
  .res_east_open  (res_east_gate.enable)
);

bind egress_slot egress_gate_checks u_gate_checks (
  .clk        (clk),
  .rst        (rst),
  .test_enable(test_enable),
  .beat_valid (beat_valid),
  .pop        (pop),
`ifdef ONE_PIPE
  .entry_open ({g_queue[0].g_entry[3].u_gate.enable, g_queue[0].g_entry[2].u_gate.enable,
                g_queue[0].g_entry[1].u_gate.enable, g_queue[0].g_entry[0].u_gate.enable})
`else
  .entry_open ({g_queue[1].g_entry[3].u_gate.enable, g_queue[1].g_entry[2].u_gate.enable,
                g_queue[1].g_entry[1].u_gate.enable, g_queue[1].g_entry[0].u_gate.enable,
                g_queue[0].g_entry[3].u_gate.enable, g_queue[0].g_entry[2].u_gate.enable,
                g_queue[0].g_entry[1].u_gate.enable, g_queue[0].g_entry[0].u_gate.enable})
`endif
);
