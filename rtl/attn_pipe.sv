// One head pipe: window buffers, read sequencer, score path and P·V path.
module attn_pipe #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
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
  input  logic [239:0] bias_data,
  output logic         busy,
  output logic         full_waiting,
  output logic         filling,
  output logic         ev_token_overrun,
  output logic         ev_sequence,
  output logic         ev_nan,
  output logic         res_valid,
  output logic [2:0]   res_head,
  output logic [6:0]   res_index,
  output logic         res_half,
  output logic [255:0] res_data
);

  // Advancing cycles from the K address to the probability at the
  // online_softmax outputs: SRAM 1, score 8, bias add 1, softmax 4.
  localparam int SCORE_STAGES = 8;
  localparam int SCORE_LATENCY = 1 + SCORE_STAGES + 1 + 4;
  localparam int V_DELAY = SCORE_LATENCY - 1;

  // INGRESS TAP
  logic       beat_q;
  logic       beat_k;
  logic       beat_v;
  logic       write_q;
  logic       write_k;
  logic       write_v;
  logic [7:0] write_address;
  logic       fill_start;
  logic       fill_done;
  logic       fill_buffer;
  logic [1:0] buffer_free;

  ingress_tap u_tap (
    .clk             (clk),
    .rst             (rst),
    .tok_valid       (tok_valid),
    .tok_head        (tok_head),
    .tok_kind        (tok_kind),
    .tok_index       (tok_index),
    .tok_data        (tok_data),
    .cfg_enable      (cfg_enable),
    .cfg_head        (cfg_head),
    .buffer_free     (buffer_free),
    .beat_q          (beat_q),
    .beat_k          (beat_k),
    .beat_v          (beat_v),
    .write_q         (write_q),
    .write_k         (write_k),
    .write_v         (write_v),
    .write_address   (write_address),
    .fill_start      (fill_start),
    .fill_done       (fill_done),
    .filling         (filling),
    .fill_buffer     (fill_buffer),
    .ev_token_overrun(ev_token_overrun),
    .ev_sequence     (ev_sequence),
    .ev_nan          (ev_nan)
  );

  // WINDOW BUFFERS
  logic [1:0] full;
  logic [1:0] reading;          // started, last V word not yet read
  logic       first_full;       // older of two full buffers
  logic [2:0] buffer_head [2];
  logic [1:0] filling_buffer;
  logic       release_valid;
  logic       release_buffer;

  assign filling_buffer[0] = filling & !fill_buffer;
  assign filling_buffer[1] = filling & fill_buffer;
  assign buffer_free = ~full & ~reading & ~filling_buffer;
  assign full_waiting = |full;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      buffer_head[write_address[7]] <= cfg_head;
    end
  end

  // SEQUENCER
  logic        run;
  logic        run_buffer;
  logic [6:0]  query;
  logic [6:0]  key;
  logic        advance_next;
  logic        window_last;
  logic        final_read;
  logic        start_ready;
  logic        start_buffer;
  logic        start;
  logic [15:0] window_scale;

  assign window_last = (query == 7'd127) & (key == 7'd127);
  assign final_read = run & advance_next & window_last;
  assign start_ready = cfg_enable & !cfg_hold & (|full);
  assign start_buffer = (&full) ? first_full : full[1];
  assign start = start_ready & !run;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (start) begin
      run <= 1'b1;
    end else if (final_read) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_buffer <= start_buffer;
      query <= 7'd0;
      key <= 7'd0;
      window_scale <= cfg_scale;
    end else if (run & advance_next) begin
      key <= key + 7'd1;
      if (key == 7'd127) begin
        query <= query + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      reading <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!cfg_enable) begin
          full[b] <= 1'b0;
        end else if (fill_done & (fill_buffer == 1'(b))) begin
          full[b] <= 1'b1;
        end else if (start & (start_buffer == 1'(b))) begin
          full[b] <= 1'b0;
        end
        if (start & (start_buffer == 1'(b))) begin
          reading[b] <= 1'b1;
        end else if (release_valid & (release_buffer == 1'(b))) begin
          reading[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      first_full <= full[!fill_buffer] ? !fill_buffer : fill_buffer;
    end
  end

  // HOLD
  // A K or V write takes its macro, and a Q write takes the Q macro when the
  // next read is a key 0, so the read pipeline holds for that cycle.
  logic q_read_next;

  assign q_read_next = run & (key == 7'd0);
  assign advance_next = !(write_k | write_v | (write_q & q_read_next));

  // Each unit has its own copy of advance for its clock gate enables.
  logic advance;
  logic advance_score;
  logic advance_bias;
  logic advance_softmax;
  logic advance_accum;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
      advance_score <= 1'b1;
      advance_bias <= 1'b1;
      advance_softmax <= 1'b1;
      advance_accum <= 1'b1;
    end else begin
      advance <= advance_next;
      advance_score <= advance_next;
      advance_bias <= advance_next;
      advance_softmax <= advance_next;
      advance_accum <= advance_next;
    end
  end

  // READ ISSUE
  // The issue registers describe the K read at the macro pins. In a held
  // cycle they show the read still to come, which no stage takes.
  logic       issue_valid;
  logic       issue_buffer;
  logic       issue_last;
  logic [6:0] issue_qidx;
  logic [6:0] issue_kidx;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= run;
    end
  end

  always_ff @(posedge clk) begin
    issue_buffer <= run_buffer;
    issue_last <= window_last;
    issue_qidx <= query;
    issue_kidx <= key;
  end

  // V READ DELAY
  // V addresses trail the K addresses by V_DELAY advancing cycles, so that
  // the V word leaves its macro together with the probability of its key.
  logic [V_DELAY:1] delay_valid;
  logic [V_DELAY:1] delay_buffer;
  logic [V_DELAY:1] delay_last;
  logic [6:0]       delay_kidx [1:V_DELAY];
  logic             v_read_valid;
  logic             v_read_buffer;
  logic             v_read_last;
  logic [6:0]       v_read_kidx;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else if (advance) begin
      delay_valid <= {delay_valid[V_DELAY-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      delay_buffer <= {delay_buffer[V_DELAY-1:1], issue_buffer};
      delay_last <= {delay_last[V_DELAY-1:1], issue_last};
      delay_kidx[1] <= issue_kidx;
      for (int i = 2; i <= V_DELAY; i++) begin
        delay_kidx[i] <= delay_kidx[i-1];
      end
    end
  end

  // value of the last delay stage in the next cycle
  assign v_read_valid = advance ? delay_valid[V_DELAY-1] : delay_valid[V_DELAY];
  assign v_read_buffer = advance ? delay_buffer[V_DELAY-1] : delay_buffer[V_DELAY];
  assign v_read_last = advance ? delay_last[V_DELAY-1] : delay_last[V_DELAY];
  assign v_read_kidx = advance ? delay_kidx[V_DELAY-1] : delay_kidx[V_DELAY];

  assign release_valid = advance_next & v_read_valid & v_read_last;
  assign release_buffer = v_read_buffer;

  // SRAM LAUNCH
  // Each macro has its own launch registers, and nothing stands between them
  // and the macro pins, because the pins need 50 ps of hold at every corner.
  // The data registers take every beat of their kind for this head, written
  // or not, so that their enable waits for no index check.
  localparam int MACROS = 6;      // Q low, Q high, K low, K high, V low, V high

  logic [MACROS-1:0] launch_ce;
  logic [MACROS-1:0] launch_we;
  logic [7:0]        launch_address [MACROS];
  logic [127:0]      launch_data [MACROS];
  logic [MACROS-1:0] data_next;
  logic [MACROS-1:0] read_next;
  logic [MACROS-1:0] write_next;
  logic [7:0]        address_next [MACROS];
  logic [127:0]      rdata [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : macro
    localparam int KIND = m / 2;
    localparam int HALF = m % 2;

    logic         data_clk;
    logic [127:0] data;

    if (KIND == 0) begin : q_side
      assign data_next[m] = beat_q;
      assign write_next[m] = write_q;
      assign read_next[m] = advance_next & q_read_next;
      assign address_next[m] = write_q ? write_address : {run_buffer, query};
    end else if (KIND == 1) begin : k_side
      assign data_next[m] = beat_k;
      assign write_next[m] = write_k;
      assign read_next[m] = advance_next & run;
      assign address_next[m] = write_k ? write_address : {run_buffer, key};
    end else begin : v_side
      assign data_next[m] = beat_v;
      assign write_next[m] = write_v;
      assign read_next[m] = advance_next & v_read_valid;
      assign address_next[m] = write_v ? write_address : {v_read_buffer, v_read_kidx};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        launch_ce[m] <= 1'b0;
        launch_we[m] <= 1'b0;
      end else begin
        launch_ce[m] <= write_next[m] | read_next[m];
        launch_we[m] <= write_next[m];
      end
    end

    always_ff @(posedge clk) begin
      launch_address[m] <= address_next[m];
    end

    clock_gate data_gate (
      .clk        (clk),
      .enable     (data_next[m]),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= tok_data[128*HALF +: 128];
    end

    assign launch_data[m] = data;

    // The macro charges its clock power on every edge, so it is clocked
    // only where the registered chip enable asks for an access.
    logic macro_clk;

    clock_gate macro_gate (
      .clk        (clk),
      .enable     (launch_ce[m]),
      .test_enable(test_enable),
      .gated_clk  (macro_clk)
    );

    sram_256x128 u_memory (
      .clk  (macro_clk),
      .ce   (launch_ce[m]),
      .we   (launch_we[m]),
      .addr (launch_address[m]),
      .wdata(launch_data[m]),
      .rdata(rdata[m])
    );
  end

  // SCORE
  logic [6:0]  key_qidx;
  logic        key_first;
  logic        key_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      key_qidx <= issue_qidx;
      key_first <= (issue_kidx == 7'd0);
      key_last <= (issue_kidx == 7'd127);
    end
  end

  logic        score_valid;
  logic        score_first;
  logic        score_last;
  logic [6:0]  score_qidx;
  logic [6:0]  score_kidx;
  logic [15:0] score;

  score_unit u_score (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .advance    (advance_score),
    .in_valid   (delay_valid[1]),
    .in_first   (key_first),
    .in_last    (key_last),
    .in_qidx    (key_qidx),
    .in_kidx    (delay_kidx[1]),
    .q_rdata    ({rdata[1], rdata[0]}),
    .k_rdata    ({rdata[3], rdata[2]}),
    .scale      (window_scale),
    .out_valid  (score_valid),
    .out_first  (score_first),
    .out_last   (score_last),
    .out_qidx   (score_qidx),
    .out_kidx   (score_kidx),
    .out_score  (score)
  );

  // BIAS
  logic        biased_valid;
  logic        biased_first;
  logic        biased_last;
  logic [6:0]  biased_qidx;
  logic [15:0] biased_score;

  bias_gather #(
    .SCORE_LATENCY(SCORE_STAGES)
  ) u_bias (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .advance    (advance_bias),
    .advance_next(advance_next),
    .in_valid   (issue_valid),
    .in_qidx    (issue_qidx),
    .in_kidx    (issue_kidx),
    .bias_we    (bias_we),
    .bias_row   (bias_row),
    .bias_data  (bias_data),
    .score_valid(score_valid),
    .score_first(score_first),
    .score_last (score_last),
    .score_qidx (score_qidx),
    .score      (score),
    .s_valid    (biased_valid),
    .s_first    (biased_first),
    .s_last     (biased_last),
    .s_qidx     (biased_qidx),
    .s          (biased_score)
  );

  // SOFTMAX
  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic [6:0]  p_qidx;
  logic [11:0] p;
  logic [4:0]  shift;

  online_softmax u_softmax (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .advance    (advance_softmax),
    .in_valid   (biased_valid),
    .in_first   (biased_first),
    .in_last    (biased_last),
    .in_qidx    (biased_qidx),
    .in_s       (biased_score),
    .out_valid  (p_valid),
    .out_first  (p_first),
    .out_last   (p_last),
    .out_qidx   (p_qidx),
    .out_p      (p),
    .out_shift  (shift)
  );

  // P·V ACCUMULATE
  logic [2:0] v_read_head;
  logic [2:0] v_head;

  always_ff @(posedge clk) begin
    if (advance_next) begin
      v_read_head <= buffer_head[v_read_buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      v_head <= v_read_head;
    end
  end

  logic         window_end;
  logic         hold_valid;
  logic [1023:0] hold_lanes;
  logic [18:0]  hold_sum;
  logic [6:0]   hold_qidx;
  logic [2:0]   hold_head;

  pv_accum u_accum (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .advance       (advance_accum),
    .in_valid      (p_valid),
    .in_first      (p_first),
    .in_last       (p_last),
    .in_qidx       (p_qidx),
    .in_p          (p),
    .in_shift      (shift),
    .in_head       (v_head),
    .v_rdata       ({rdata[5], rdata[4]}),
    .window_end    (window_end),
    .hold_valid    (hold_valid),
    .hold_lanes    (hold_lanes),
    .hold_sum      (hold_sum),
    .hold_qidx     (hold_qidx),
    .hold_head     (hold_head)
  );

  // NORMALIZER
  normalizer u_normalizer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .hold_valid    (hold_valid),
    .hold_lanes    (hold_lanes),
    .hold_sum      (hold_sum),
    .hold_qidx     (hold_qidx),
    .hold_head     (hold_head),
    .res_valid     (res_valid),
    .res_head      (res_head),
    .res_index     (res_index),
    .res_half      (res_half),
    .res_data      (res_data)
  );

  // BUSY
  // A window counts from its start to its last accumulate, and the next
  // window can start before the last one has drained.
  logic [1:0] windows;

  always_ff @(posedge clk) begin
    if (rst) begin
      windows <= 2'd0;
    end else if (start & !window_end) begin
      windows <= windows + 2'd1;
    end else if (window_end & !start) begin
      windows <= windows - 2'd1;
    end
  end

  assign busy = (windows != 2'd0);

endmodule
