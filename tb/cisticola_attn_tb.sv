`timescale 1ns/1ps

module tb;

  import attn_bench_pkg::*;

  localparam int MAX_WINDOWS = 24;
  localparam int MAX_TABLES  = 4;
  localparam int MAX_SEEN    = 32;

  // CLOCKS
  // The clocks start low by declaration, so that no edge comes at time 0 from a random start state.
  real  period_ns;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         tok_in_valid;
  logic [2:0]   tok_in_head;
  logic [1:0]   tok_in_kind;
  logic [6:0]   tok_in_index;
  logic [255:0] tok_in_data;
  logic         tok_out_valid;
  logic [2:0]   tok_out_head;
  logic [1:0]   tok_out_kind;
  logic [6:0]   tok_out_index;
  logic [255:0] tok_out_data;
  logic         res_in_valid;
  logic [2:0]   res_in_head;
  logic [6:0]   res_in_index;
  logic         res_in_half;
  logic [255:0] res_in_data;
  logic         res_out_valid;
  logic [2:0]   res_out_head;
  logic [6:0]   res_out_index;
  logic         res_out_half;
  logic [255:0] res_out_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

`ifdef ONE_PIPE
  localparam int PIPES = 1;

  cisticola_attn_p1 dut (
`else
  localparam int PIPES = 2;

  cisticola_attn dut (
`endif
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .tok_in_valid  (tok_in_valid),
    .tok_in_head   (tok_in_head),
    .tok_in_kind   (tok_in_kind),
    .tok_in_index  (tok_in_index),
    .tok_in_data   (tok_in_data),
    .tok_out_valid (tok_out_valid),
    .tok_out_head  (tok_out_head),
    .tok_out_kind  (tok_out_kind),
    .tok_out_index (tok_out_index),
    .tok_out_data  (tok_out_data),
    .res_in_valid  (res_in_valid),
    .res_in_head   (res_in_head),
    .res_in_index  (res_in_index),
    .res_in_half   (res_in_half),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_head  (res_out_head),
    .res_out_index (res_out_index),
    .res_out_half  (res_out_half),
    .res_out_data  (res_out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam logic [31:0] INFO_VALUE = {INFO_ID, 16'(PIPES)};

  // BENCH STATE
  int          error_count;
  int          data_errors;                     // wrong result data, printed apart from the rest
  string       step;
  int unsigned cycle;                           // rising clk edges so far
  int          pipe_head [0:1];
  int          pipe_table [0:1];                // slot * 256 + table loaded in the pipe, -1 if unknown
  bit          pipe_enabled [0:1];
  bit          pipe_nan [0:1];                  // expected NaN bit
  logic [31:0] stage_shadow [0:7];
  bit          stage_known [0:7];
  int          commits_done;
  int          last_core_release;               // rising edges before rst_n was released
  bit          reset_thread_busy;
  bit          workload_running;
  int          nan_index;
  int          cases_windows;

  // FAILURES
  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count - data_errors <= 40) $display("BENCH FAIL cycle %0d (%s): %s", cycle, step, message);
  endfunction

  function automatic void data_fail(input string message);
    data_errors = data_errors + 1;
    error_count = error_count + 1;
    if (data_errors <= 8) $display("BENCH FAIL cycle %0d (%s): %s", cycle, step, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  // CASE STORAGE
  logic [15:0]  windows_file [0:0];
  logic [15:0]  case_windows [0:1];
  logic [15:0]  scale_0 [0:MAX_WINDOWS-1];
  logic [15:0]  scale_1 [0:MAX_WINDOWS-1];
  logic [7:0]   table_0 [0:MAX_WINDOWS-1];
  logic [7:0]   table_1 [0:MAX_WINDOWS-1];
  logic [239:0] bias_0 [0:MAX_TABLES*45-1];
  logic [239:0] bias_1 [0:MAX_TABLES*45-1];
  logic [255:0] tokens_0 [0:MAX_WINDOWS*384-1];
  logic [255:0] tokens_1 [0:MAX_WINDOWS*384-1];
  logic [255:0] results_0 [0:MAX_WINDOWS*256-1];
  logic [255:0] results_1 [0:MAX_WINDOWS*256-1];
  bit           window_nan [0:1][0:MAX_WINDOWS-1];

  function automatic logic [255:0] token_line(input int slot, input int line);
    return (slot == 0) ? tokens_0[line] : tokens_1[line];
  endfunction

  function automatic logic [255:0] result_line(input int slot, input int line);
    return (slot == 0) ? results_0[line] : results_1[line];
  endfunction

  function automatic logic [239:0] bias_line(input int slot, input int line);
    return (slot == 0) ? bias_0[line] : bias_1[line];
  endfunction

  function automatic logic [15:0] window_scale(input int slot, input int window);
    return (slot == 0) ? scale_0[window] : scale_1[window];
  endfunction

  function automatic int window_table(input int slot, input int window);
    return (slot == 0) ? int'(table_0[window]) : int'(table_1[window]);
  endfunction

  // A missing file only warns in some simulators, so every array holds a marker first (all ones, never a result).
  task automatic load_case(input int slot, input string name, input bit with_results);
    string directory;
    int    count;
    int    table_number;
    int    nan_windows;
    directory = {"tests/cases/", name, "/"};
    windows_file[0] = 16'hFFFF;
    $readmemh({directory, "windows.hex"}, windows_file);
    count = int'(windows_file[0]);
    if (windows_file[0] === 16'hFFFF || count < 1 || count > MAX_WINDOWS) begin
      fail($sformatf("case %s: window count missing or out of range", name));
      count = 0;
    end
    case_windows[slot] = 16'(count);
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      if (slot == 0) begin
        scale_0[w] = 16'hxxxx;
        table_0[w] = 8'hFF;
      end else begin
        scale_1[w] = 16'hxxxx;
        table_1[w] = 8'hFF;
      end
    end
    for (int line = 0; line < MAX_WINDOWS * 384; line++) begin
      if (slot == 0) tokens_0[line] = '1;
      else tokens_1[line] = '1;
    end
    for (int line = 0; line < MAX_WINDOWS * 256; line++) begin
      if (slot == 0) results_0[line] = '1;
      else results_1[line] = '1;
    end
    for (int line = 0; line < MAX_TABLES * 45; line++) begin
      if (slot == 0) bias_0[line] = '1;
      else bias_1[line] = '1;
    end
    if (slot == 0) begin
      $readmemh({directory, "scale.hex"}, scale_0);
      $readmemh({directory, "table.hex"}, table_0);
      $readmemh({directory, "bias.hex"}, bias_0);
      $readmemh({directory, "tokens.hex"}, tokens_0);
      if (with_results) $readmemh({directory, "results.hex"}, results_0);
    end else begin
      $readmemh({directory, "scale.hex"}, scale_1);
      $readmemh({directory, "table.hex"}, table_1);
      $readmemh({directory, "bias.hex"}, bias_1);
      $readmemh({directory, "tokens.hex"}, tokens_1);
      if (with_results) $readmemh({directory, "results.hex"}, results_1);
    end
    for (int w = 0; w < count; w++) begin
      table_number = window_table(slot, w);
      if (table_number >= MAX_TABLES) fail($sformatf("case %s window %0d: table number missing", name, w));
      else if (bias_line(slot, 45 * table_number + 44) === '1) fail($sformatf("case %s table %0d: bias rows missing", name, table_number));
      if ($isunknown(window_scale(slot, w))) fail($sformatf("case %s window %0d: scale missing", name, w));
      if (token_line(slot, 384 * w + 383) === '1) fail($sformatf("case %s window %0d: tokens missing", name, w));
      if (with_results && result_line(slot, 256 * w + 255) === '1) fail($sformatf("case %s window %0d: results missing", name, w));
      window_nan[slot][w] = 1'b0;
      for (int j = 0; j < 384; j++) begin
        if (has_nan(token_line(slot, 384 * w + j))) window_nan[slot][w] = 1'b1;
      end
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (pipe_table[pipe] >= 0 && pipe_table[pipe] / 256 == slot) pipe_table[pipe] = -1;
    end
    nan_windows = 0;
    for (int w = 0; w < count; w++) nan_windows = nan_windows + int'(window_nan[slot][w]);
    $display("case %s: %0d windows, %0d with NaN inputs", name, count, nan_windows);
  endtask

  // TOKEN FEEDER
  token_beat_t token_queue [0:7][$];            // per head, sent round robin
  token_beat_t scheduled_beat [$];
  int          scheduled_edge [$];              // rising edge at which the beat is presented, 0 for the next
  bit          token_pause;
  int          token_idle_percent;
  int          token_noise_percent;             // foreign beats in otherwise idle cycles
  logic [7:0]  foreign_heads;
  bit          idle_noise;
  int          token_turn;

  function automatic token_beat_t foreign_token();
    token_beat_t beat;
    int head;
    head = $urandom_range(7);
    while (!foreign_heads[head]) head = (head + 1) % 8;
    beat.valid = 1'b1;
    beat.head = 3'(head);
    beat.kind = 2'($urandom_range(3));
    beat.index = 7'($urandom_range(127));
    beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return beat;
  endfunction

  always @(negedge clk) begin : token_driver
    token_beat_t beat;
    int head;
    beat = '0;
    if (idle_noise) beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    else beat.data = tok_in_data;
    if (idle_noise) begin
      beat.head = 3'($urandom_range(7));
      beat.kind = 2'($urandom_range(3));
      beat.index = 7'($urandom_range(127));
    end
    if (scheduled_beat.size() > 0 && (scheduled_edge[0] == 0 || scheduled_edge[0] == int'(cycle) + 1)) begin
      beat = scheduled_beat.pop_front();
      void'(scheduled_edge.pop_front());
    end else if (scheduled_beat.size() > 0 && scheduled_edge[0] <= int'(cycle)) begin
      fail("bench: a scheduled token beat missed its edge");
      void'(scheduled_beat.pop_front());
      void'(scheduled_edge.pop_front());
    end else if (!token_pause && scheduled_beat.size() == 0 && $urandom_range(99) >= token_idle_percent) begin
      for (int step_head = 1; step_head <= 8; step_head++) begin
        head = (token_turn + step_head) % 8;
        if (!beat.valid && token_queue[head].size() > 0) begin
          beat = token_queue[head].pop_front();
          token_turn = head;
        end
      end
      if (!beat.valid && foreign_heads != 8'h00 && $urandom_range(99) < token_noise_percent) beat = foreign_token();
    end
    tok_in_valid = beat.valid;
    tok_in_head = beat.head;
    tok_in_kind = beat.kind;
    tok_in_index = beat.index;
    tok_in_data = beat.data;
  end

  function automatic token_beat_t window_beat(input int head, input int slot, input int window, input int kind, input int index);
    token_beat_t beat;
    beat.valid = 1'b1;
    beat.head = 3'(head);
    beat.kind = 2'(kind);
    beat.index = 7'(index);
    beat.data = token_line(slot, 384 * window + 128 * kind + index);
    return beat;
  endfunction

  // Beats are queued in a legal order. Positions drop_from to drop_to of that order are left out, and stop_after ends the window early.
  task automatic push_window(input int head, input int slot, input int window, input int order,
                             input int drop_from = -1, input int drop_to = -1, input int stop_after = 384);
    int next_index [0:2];
    int kind;
    int position;
    token_beat_t beat;
    next_index[0] = 0;
    next_index[1] = 0;
    next_index[2] = 0;
    for (position = 0; position < stop_after; position++) begin
      if (position == 0) kind = 0;
      else if (order == ORDER_BLOCKS) kind = (next_index[0] < 128) ? 0 : (next_index[1] < 128) ? 1 : 2;
      else if (order == ORDER_KV_FIRST) kind = (next_index[1] < 128) ? 1 : (next_index[2] < 128) ? 2 : 0;
      else begin
        kind = $urandom_range(2);
        while (next_index[kind] >= 128) kind = (kind + 1) % 3;
      end
      beat = window_beat(head, slot, window, kind, next_index[kind]);
      next_index[kind] = next_index[kind] + 1;
      if (position < drop_from || position > drop_to) token_queue[head].push_back(beat);
    end
  endtask

  task automatic schedule_token(input token_beat_t beat, input int at_edge);
    scheduled_beat.push_back(beat);
    scheduled_edge.push_back(at_edge);
  endtask

  task automatic send_token(input token_beat_t beat);
    schedule_token(beat, 0);
    while (scheduled_beat.size() > 0) @(negedge clk);
  endtask

  task automatic wait_tokens_sent(input int head);
    while (token_queue[head].size() > 0) @(negedge clk);
    @(negedge clk);
  endtask

  // RESULT BUS FEEDER
  int result_noise_percent;                     // foreign result beats from upstream instances
  bit result_bus_full;

  always @(negedge clk) begin : result_driver
    result_beat_t beat;
    int head;
    beat = '0;
    if (idle_noise) begin
      beat.head = 3'($urandom_range(7));
      beat.index = 7'($urandom_range(127));
      beat.half = 1'($urandom_range(1));
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else beat.data = res_in_data;
    if (foreign_heads != 8'h00 && (result_bus_full || $urandom_range(99) < result_noise_percent)) begin
      head = $urandom_range(7);
      while (!foreign_heads[head]) head = (head + 1) % 8;
      beat.valid = 1'b1;
      beat.head = 3'(head);
      beat.index = 7'($urandom_range(127));
      beat.half = 1'($urandom_range(1));
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    res_in_valid = beat.valid;
    res_in_head = beat.head;
    res_in_index = beat.index;
    res_in_half = beat.half;
    res_in_data = beat.data;
  end

  // RESULT SCOREBOARD
  int expect_queue [0:7][$];                    // slot * 65536 + window, in delivery order
  int result_position [0:7];
  bit result_open [0:7];
  bit result_drop_ok [0:7];
  int results_dropped [0:7];
  int windows_seen [0:7];
  int windows_done [0:7];
  int windows_checked;
  int first_edge [0:7][0:MAX_SEEN-1];
  int last_result_head;                         // head of the last beat this instance placed
  int alternation_previous;
  int alternation_left;                         // beats that must alternate between the pipes

  function automatic void expect_window(input int head, input int slot, input int window);
    expect_queue[head].push_back(slot * 65536 + window);
  endfunction

  function automatic void close_window(input int head);
    void'(expect_queue[head].pop_front());
    result_position[head] = 0;
    result_open[head] = 1'b0;
    windows_done[head] = windows_done[head] + 1;
  endfunction

  function automatic void forget_windows(input int head);
    expect_queue[head].delete();
    result_position[head] = 0;
    result_open[head] = 1'b0;
  endfunction

  function automatic void take_result(input result_beat_t beat);
    int head;
    int entry;
    int position;
    logic [255:0] expected;
    head = int'(beat.head);
    position = 2 * int'(beat.index) + int'(beat.half);
    if (alternation_left > 0) begin
      if (head == alternation_previous) fail($sformatf("head %0d served twice in a row with both result queues full", head));
      alternation_previous = head;
      alternation_left = alternation_left - 1;
    end
    last_result_head = head;
    if (expect_queue[head].size() == 0) begin
      fail($sformatf("result beat of head %0d query %0d half %0d that no window expects", head, beat.index, beat.half));
      return;
    end
    if (result_drop_ok[head] && result_open[head] && position < result_position[head] && expect_queue[head].size() > 1) begin
      results_dropped[head] = results_dropped[head] + 256 - result_position[head];
      close_window(head);
    end
    if (position != result_position[head]) begin
      if (result_drop_ok[head] && position > result_position[head]) begin
        results_dropped[head] = results_dropped[head] + position - result_position[head];
      end else begin
        fail($sformatf("head %0d: expected query %0d half %0d, got query %0d half %0d",
                       head, result_position[head] / 2, result_position[head] % 2, beat.index, beat.half));
      end
      result_position[head] = position;
    end
    entry = expect_queue[head][0];
    expected = result_line(entry / 65536, 256 * (entry % 65536) + position);
    if (beat.data !== expected) begin
      for (int j = 0; j < 16; j++) begin
        if (beat.data[16*j +: 16] !== expected[16*j +: 16]) begin
          data_fail($sformatf("head %0d window %0d query %0d dim %0d: got %h, expected %h",
                         head, entry % 65536, beat.index, 16 * int'(beat.half) + j, beat.data[16*j +: 16], expected[16*j +: 16]));
          break;
        end
      end
    end
    if (!result_open[head]) begin
      result_open[head] = 1'b1;
      if (windows_seen[head] < MAX_SEEN) first_edge[head][windows_seen[head]] = int'(cycle);
      windows_seen[head] = windows_seen[head] + 1;
    end
    result_position[head] = result_position[head] + 1;
    if (result_position[head] == 256) begin
      close_window(head);
      windows_checked = windows_checked + 1;
    end
  endfunction

  task automatic wait_done(input int head, input int target);
    while (windows_done[head] < target) @(negedge clk);
  endtask

  task automatic wait_seen(input int head, input int target);
    while (windows_seen[head] < target) @(negedge clk);
  endtask

  // BUS MONITOR
  // The reset model follows the two-flop synchronizer: the logic is reset at edge n when rst_n was low at edge n-2.
  bit           bus_check_on;
  bit           core_sync_first;
  bit           core_sync_second;
  bit           core_reset_at [0:7];
  token_beat_t  token_sent [0:7];
  result_beat_t result_sent [0:7];
  int           foreign_results_passed;
  int           tokens_passed;
  int           slots_to_fill;                  // idle result slots that must carry a beat of this instance

  always @(posedge clk) begin : bus_monitor
    token_beat_t  token_in;
    token_beat_t  token_out;
    result_beat_t result_in;
    result_beat_t result_out;
    int unsigned  beat_edge;
    bit           lost;
    bit           idle_required;
    cycle = cycle + 1;
    core_reset_at[cycle % 8] = core_sync_second;
    core_sync_second = core_sync_first;
    core_sync_first = !rst_n;
    token_sent[cycle % 8] = {tok_in_valid, tok_in_head, tok_in_kind, tok_in_index, tok_in_data};
    result_sent[cycle % 8] = {res_in_valid, res_in_head, res_in_index, res_in_half, res_in_data};
    if (bus_check_on) begin
      beat_edge = cycle - 3;
      lost = core_reset_at[beat_edge % 8] || core_reset_at[(beat_edge + 1) % 8] || core_reset_at[(beat_edge + 2) % 8];
      idle_required = core_reset_at[(beat_edge + 1) % 8] || core_reset_at[(beat_edge + 2) % 8];
      token_in = token_sent[beat_edge % 8];
      token_out = {tok_out_valid, tok_out_head, tok_out_kind, tok_out_index, tok_out_data};
      if (token_out.valid !== 1'b0 && token_out.valid !== 1'b1) fail("tok_out_valid unknown");
      else if (token_out.valid) begin
        if (idle_required) fail("token beat at the east edge while the bus registers are in reset");
        else if (!token_in.valid || lost) fail($sformatf("token beat head %0d kind %0d index %0d was never sent", token_out.head, token_out.kind, token_out.index));
        else if (token_out !== token_in) fail($sformatf("token beat head %0d kind %0d index %0d changed on its way through", token_in.head, token_in.kind, token_in.index));
        else tokens_passed = tokens_passed + 1;
      end else if (token_in.valid && !lost) begin
        fail($sformatf("token beat head %0d kind %0d index %0d lost", token_in.head, token_in.kind, token_in.index));
      end
      result_in = result_sent[beat_edge % 8];
      result_out = {res_out_valid, res_out_head, res_out_index, res_out_half, res_out_data};
      if (result_out.valid !== 1'b0 && result_out.valid !== 1'b1) fail("res_out_valid unknown");
      else if (result_out.valid) begin
        if (idle_required) fail("result beat at the east edge while the bus registers are in reset");
        else if (result_in.valid && !lost) begin
          if (result_out !== result_in) fail($sformatf("foreign result beat head %0d index %0d half %0d changed or replaced", result_in.head, result_in.index, result_in.half));
          else foreign_results_passed = foreign_results_passed + 1;
        end else begin
          take_result(result_out);
          if (slots_to_fill > 0) slots_to_fill = slots_to_fill - 1;
        end
      end else if (result_in.valid && !lost) begin
        fail($sformatf("foreign result beat head %0d index %0d half %0d lost", result_in.head, result_in.index, result_in.half));
      end else if (slots_to_fill > 0 && !lost) begin
        fail($sformatf("idle result slot left empty with %0d beats still waiting", slots_to_fill));
        slots_to_fill = 0;
      end
    end
  end

  // AXI4-LITE MASTER
  bit axi_lock;
  bit table_lock;
  int last_response_cycle;                      // edge of the last write response
  int ready_delay_max;                          // random wait before BREADY and RREADY

  task automatic ctl_wait();
    @(negedge clk);
    while (ctl_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic take_axi();
    while (axi_lock) @(negedge clk);
    axi_lock = 1'b1;
  endtask

  task automatic release_axi();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_lock = 1'b0;
  endtask

  // Every transfer starts half a clk period before a ctl_clk rising edge. With now set the caller is there already.
  task automatic axi_transfer(input bit do_write, input bit do_read, input bit now,
                              input logic [11:0] write_address, input logic [31:0] write_data, input logic [3:0] strobe,
                              input logic [11:0] read_address,
                              output int write_resp, output int read_resp, output logic [31:0] read_data, output int edges);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    logic [1:0] b_code;
    logic [1:0] r_code;
    logic [31:0] r_value;
    int b_delay;
    int r_delay;
    take_axi();
    write_resp = RESP_ABORTED;
    read_resp = RESP_ABORTED;
    read_data = 32'h0;
    edges = 0;
    if (!now) ctl_wait();
    aw_done = !do_write;
    w_done = !do_write;
    ar_done = !do_read;
    b_done = !do_write;
    r_done = !do_read;
    s_axi_awvalid = do_write;
    s_axi_awaddr = write_address;
    s_axi_wvalid = do_write;
    s_axi_wdata = write_data;
    s_axi_wstrb = strobe;
    s_axi_arvalid = do_read;
    s_axi_araddr = read_address;
    b_delay = $urandom_range(ready_delay_max);
    r_delay = $urandom_range(ready_delay_max);
    while (!(b_done && r_done) && ctl_rst_n) begin
      if (aw_done && w_done && !b_done) begin
        if (b_delay == 0) s_axi_bready = 1'b1;
        else b_delay = b_delay - 1;
      end
      if (ar_done && !r_done) begin
        if (r_delay == 0) s_axi_rready = 1'b1;
        else r_delay = r_delay - 1;
      end
      settle();
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      b_fire = s_axi_bready && s_axi_bvalid === 1'b1;
      r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
      b_code = s_axi_bresp;
      r_code = s_axi_rresp;
      r_value = s_axi_rdata;
      ctl_wait();
      if (!ctl_rst_n) break;
      if (!(aw_done && w_done && ar_done)) edges = edges + 1;
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (ar_fire) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (b_fire) begin
        b_done = 1'b1;
        s_axi_bready = 1'b0;
        write_resp = int'(b_code);
        last_response_cycle = int'(cycle) - 1;
      end
      if (r_fire) begin
        r_done = 1'b1;
        s_axi_rready = 1'b0;
        read_resp = int'(r_code);
        read_data = r_value;
      end
    end
    release_axi();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int resp,
                           input logic [3:0] strobe = 4'hF, input bit now = 1'b0);
    int read_resp;
    logic [31:0] read_data;
    int edges;
    axi_transfer(1'b1, 1'b0, now, address, data, strobe, 12'h0, resp, read_resp, read_data, edges);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int resp, input bit now = 1'b0);
    int write_resp;
    int edges;
    axi_transfer(1'b0, 1'b1, now, 12'h0, 32'h0, 4'h0, address, write_resp, resp, data, edges);
  endtask

  function automatic string resp_name(input int resp);
    return (resp == RESP_OKAY) ? "OKAY" : (resp == RESP_SLVERR) ? "SLVERR" : (resp == RESP_ABORTED) ? "no response" : $sformatf("%0d", resp);
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected, input string what,
                              input logic [3:0] strobe = 4'hF);
    int resp;
    axi_write(address, data, resp, strobe);
    if (resp != expected) fail($sformatf("%s: write of %h to %h answered %s, expected %s", what, data, address, resp_name(resp), resp_name(expected)));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, RESP_OKAY, "register write");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %h answered %s", address, resp_name(resp)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_resp_expect(input logic [11:0] address, input int expected, input string what);
    logic [31:0] data;
    int resp;
    axi_read(address, data, resp);
    if (resp != expected) fail($sformatf("%s: read of %h answered %s, expected %s", what, address, resp_name(resp), resp_name(expected)));
    if (resp == RESP_SLVERR && data !== 32'h0) fail($sformatf("%s: read of %h answered SLVERR with data %h", what, address, data));
  endtask

  // The slave serves one transaction at a time, and a read waits for a write whose address it has taken. A write
  // address comes alone with a read of the same register, then a second read, and the data only some edges later.
  // The second read must not be taken while the first is open, and the first must return the written value.
  task automatic second_read_behind_write(input logic [11:0] write_address, input logic [31:0] write_data, input logic [31:0] first_value,
                                          input logic [11:0] second_address, input logic [31:0] second_value);
    int open_reads;
    int answers;
    int write_answers;
    bit data_taken;
    bit second_presented;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    logic [1:0] b_code;
    logic [1:0] r_code;
    logic [31:0] r_value;
    take_axi();
    ctl_wait();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = write_address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    open_reads = 0;
    answers = 0;
    write_answers = 0;
    data_taken = 1'b0;
    second_presented = 1'b0;
    for (int edge_count = 0; edge_count < 60 && (answers < 2 || write_answers < 1); edge_count++) begin
      if (edge_count == 6) s_axi_wvalid = 1'b1;
      settle();
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      b_fire = s_axi_bvalid === 1'b1;
      r_fire = s_axi_rvalid === 1'b1;
      b_code = s_axi_bresp;
      r_code = s_axi_rresp;
      r_value = s_axi_rdata;
      ctl_wait();
      if (aw_fire) s_axi_awvalid = 1'b0;
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        data_taken = 1'b1;
      end
      if (b_fire) begin
        write_answers = write_answers + 1;
        check(b_code == 2'(RESP_OKAY), "write behind which a read waits: not answered OKAY");
      end
      if (r_fire) begin
        answers = answers + 1;
        open_reads = open_reads - 1;
        if (answers == 1) begin
          check(data_taken, "a read that waits for a write was answered before the write's data came");
          check(r_code == 2'(RESP_OKAY) && r_value === first_value,
                $sformatf("read behind a write returned %h (%s), expected the new value %h", r_value, resp_name(int'(r_code)), first_value));
        end else begin
          check(r_code == 2'(RESP_OKAY) && r_value === second_value,
                $sformatf("second read returned %h (%s), expected %h", r_value, resp_name(int'(r_code)), second_value));
        end
      end
      if (ar_fire) begin
        open_reads = open_reads + 1;
        if (open_reads > 1) fail("a second read was taken while the first waited for a write");
        if (!second_presented) s_axi_araddr = second_address;
        else s_axi_arvalid = 1'b0;
        second_presented = 1'b1;
      end
    end
    check(answers == 2 && write_answers == 1, $sformatf("%0d of 2 reads and %0d of 1 write answered", answers, write_answers));
    release_axi();
  endtask

  // A read waits for every write presented before it. The first write's address is taken and its data comes
  // some edges later, the second write's address follows at once, and a read of the second write's register
  // comes two edges after that address. The read must be answered after both writes, with the second value.
  task automatic read_behind_second_write(input logic [11:0] first_address, input logic [31:0] first_data,
                                          input logic [11:0] second_address, input logic [31:0] second_data);
    int reads;
    int writes;
    int read_edge;
    bit first_address_taken;
    bit first_data_taken;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    logic [1:0] b_code;
    logic [1:0] r_code;
    logic [31:0] r_value;
    take_axi();
    ctl_wait();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = first_address;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = second_address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    reads = 0;
    writes = 0;
    read_edge = -1;
    first_address_taken = 1'b0;
    first_data_taken = 1'b0;
    for (int edge_count = 0; edge_count < 60 && (reads < 1 || writes < 2); edge_count++) begin
      if (edge_count == read_edge) s_axi_arvalid = 1'b1;
      if (edge_count == 8) s_axi_wvalid = 1'b1;
      settle();
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      b_fire = s_axi_bvalid === 1'b1;
      r_fire = s_axi_rvalid === 1'b1;
      b_code = s_axi_bresp;
      r_code = s_axi_rresp;
      r_value = s_axi_rdata;
      ctl_wait();
      if (aw_fire) begin
        if (!first_address_taken) begin
          first_address_taken = 1'b1;
          s_axi_awaddr = second_address;
          read_edge = edge_count + 3;
        end else begin
          s_axi_awvalid = 1'b0;
        end
      end
      if (w_fire) begin
        if (!first_data_taken) begin
          first_data_taken = 1'b1;
          s_axi_wdata = second_data;
        end else begin
          s_axi_wvalid = 1'b0;
        end
      end
      if (ar_fire) s_axi_arvalid = 1'b0;
      if (b_fire) begin
        writes = writes + 1;
        check(b_code == 2'(RESP_OKAY), "write ahead of a read: not answered OKAY");
      end
      if (r_fire) begin
        reads = reads + 1;
        check(writes == 2, $sformatf("a read presented after a second write's address was answered after %0d of 2 writes", writes));
        check(r_code == 2'(RESP_OKAY) && r_value === second_data,
              $sformatf("read behind a second write returned %h (%s), expected the new value %h", r_value, resp_name(int'(r_code)), second_data));
      end
    end
    check(reads == 1 && writes == 2, $sformatf("%0d of 1 read and %0d of 2 writes answered", reads, writes));
    release_axi();
  endtask

  task automatic missing_pipe_reads(input int pipe, input string what);
    for (int k = 0; k < 4; k++) read_resp_expect(pipe_reg(REG_PIPE_CTRL + 12'(4 * k), pipe), RESP_SLVERR, what);
  endtask

  // IDLE RESPONSES
  // While a channel's valid is low its response outputs hold the last response, OKAY and 0 after a control reset.
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_bresp;

  always @(posedge ctl_clk) begin
    if (ctl_rst_n !== 1'b1) begin
      held_rresp <= 2'b00;
      held_rdata <= 32'h0;
      held_bresp <= 2'b00;
    end else begin
      if (s_axi_rvalid !== 1'b1 && (s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
        fail($sformatf("read response %b data %h while rvalid is low, last response %b data %h", s_axi_rresp, s_axi_rdata, held_rresp, held_rdata));
      if (s_axi_bvalid !== 1'b1 && s_axi_bresp !== held_bresp)
        fail($sformatf("write response %b while bvalid is low, last response %b", s_axi_bresp, held_bresp));
      if (s_axi_rvalid === 1'b1) begin
        held_rresp <= s_axi_rresp;
        held_rdata <= s_axi_rdata;
      end
      if (s_axi_bvalid === 1'b1) held_bresp <= s_axi_bresp;
    end
  end

  // AXI PROTOCOL MONITOR
  bit          ctl_check_on;
  bit          ctl_sync_first;
  bit          ctl_sync_second;
  bit          ctl_reset_previous;
  int          writes_accepted;
  int          write_addresses;
  int          write_data_beats;
  int          responses_given;
  int          reads_accepted;
  int          reads_answered;
  bit          b_stalled;
  bit          r_stalled;
  logic [1:0]  b_stalled_code;
  logic [1:0]  r_stalled_code;
  logic [31:0] r_stalled_data;

  always @(posedge ctl_clk) begin : axi_monitor
    bit reset_now;
    reset_now = ctl_sync_second;
    ctl_sync_second = ctl_sync_first;
    ctl_sync_first = !ctl_rst_n;
    if (ctl_check_on) begin
      if (reset_now && ctl_reset_previous) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) fail("AXI ready while the control domain is in reset");
      end
      if (ctl_reset_previous) begin
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI response valid after a control reset edge");
        if (irq !== 1'b0) fail("irq set after a control reset edge");
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) fail("AXI control output unknown");
      if (!reset_now) begin
        if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stalled_code)) fail("BVALID or BRESP changed before BREADY");
        if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_stalled_code || s_axi_rdata !== r_stalled_data)) fail("RVALID or read data changed before RREADY");
        if (s_axi_bvalid === 1'b1 && responses_given >= writes_accepted) fail("write response without a write");
        if (s_axi_rvalid === 1'b1 && reads_answered >= reads_accepted) fail("read response without a read");
        b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
        r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
        b_stalled_code = s_axi_bresp;
        r_stalled_code = s_axi_rresp;
        r_stalled_data = s_axi_rdata;
        if (s_axi_awvalid && s_axi_awready === 1'b1) write_addresses = write_addresses + 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) write_data_beats = write_data_beats + 1;
        writes_accepted = (write_addresses < write_data_beats) ? write_addresses : write_data_beats;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) responses_given = responses_given + 1;
        if (s_axi_arvalid && s_axi_arready === 1'b1) reads_accepted = reads_accepted + 1;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) reads_answered = reads_answered + 1;
      end else begin
        b_stalled = 1'b0;
        r_stalled = 1'b0;
        write_addresses = 0;
        write_data_beats = 0;
        writes_accepted = 0;
        responses_given = 0;
        reads_accepted = 0;
        reads_answered = 0;
      end
    end
    ctl_reset_previous = reset_now;
  end

  // RESETS
  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic control_reset(input int cycles = CONTROL_RESET_CYCLES);
    ctl_wait();
    ctl_rst_n = 1'b0;
    repeat (cycles) ctl_wait();
    ctl_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    ctl_wait();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES / 2) ctl_wait();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // BIAS TABLES
  task automatic stage_write(input int word, input logic [31:0] value);
    if (!stage_known[word] || stage_shadow[word] !== value) begin
      reg_write(REG_BIAS_STAGE + 12'(4 * word), value);
      stage_shadow[word] = value;
      stage_known[word] = 1'b1;
    end
  endtask

  task automatic stage_row(input logic [239:0] row);
    for (int word = 0; word < 8; word++) begin
      stage_write(word, (word == 7) ? {16'h0, row[224 +: 16]} : row[32*word +: 32]);
    end
  endtask

  task automatic commit_row(input int pipe, input int row, input int expected, input string what);
    int resp;
    axi_write(REG_BIAS_COMMIT, 32'(pipe * 256 + row), resp);
    if (resp != expected) fail($sformatf("%s: commit of pipe %0d row %0d answered %s, expected %s", what, pipe, row, resp_name(resp), resp_name(expected)));
    if (resp == RESP_OKAY) commits_done = commits_done + 1;
  endtask

  task automatic load_table(input int pipe, input int slot, input int table_number);
    while (table_lock) @(negedge clk);
    table_lock = 1'b1;
    for (int row = 0; row < 45; row++) begin
      stage_row(bias_line(slot, 45 * table_number + row));
      commit_row(pipe, row, RESP_OKAY, "table load");
    end
    pipe_table[pipe] = slot * 256 + table_number;
    table_lock = 1'b0;
  endtask

  // A busy pipe must refuse a junk commit and a scale write. Row 44 is read by the last eight queries of a window, so a junk row that got in shows in the results.
  task automatic probe_busy(input int pipe);
    logic [31:0] scale;
    logic [31:0] status;
    reg_read(pipe_reg(REG_PIPE_STATUS, pipe), status);
    check(status[STATUS_BUSY] && !status[STATUS_IDLE], $sformatf("pipe %0d status %h while a window computes", pipe, status));
    while (table_lock) @(negedge clk);
    table_lock = 1'b1;
    stage_row({15{16'h7ABC}});
    commit_row(pipe, 44, RESP_SLVERR, "commit while busy");
    table_lock = 1'b0;
    reg_read(pipe_reg(REG_SCORE_SCALE, pipe), scale);
    write_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale ^ 32'h0000_5555, RESP_SLVERR, "scale write while busy");
    read_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale, "scale after a refused write");
  endtask

  task automatic wait_idle(input int pipe);
    logic [31:0] status;
    status = 32'h0;
    while (!status[STATUS_IDLE]) begin
      reg_read(pipe_reg(REG_PIPE_STATUS, pipe), status);
    end
  endtask

  // A pipe at or above PIPES has no registers, so its writes must answer as those to an unlisted address.
  task automatic set_head(input int pipe, input int head);
    if (pipe < PIPES) reg_write(pipe_reg(REG_PIPE_HEAD, pipe), 32'(head));
    else write_expect(pipe_reg(REG_PIPE_HEAD, pipe), 32'(head), RESP_SLVERR, "PIPE_HEAD of a missing pipe");
    pipe_head[pipe] = head;
  endtask

  task automatic set_ctrl(input int pipe, input logic [31:0] value);
    if (pipe < PIPES) begin
      reg_write(pipe_reg(REG_PIPE_CTRL, pipe), value);
      pipe_enabled[pipe] = value[0];
    end else begin
      write_expect(pipe_reg(REG_PIPE_CTRL, pipe), value, RESP_SLVERR, "PIPE_CTRL of a missing pipe");
    end
  endtask

  task automatic configure(input int pipe, input int slot, input int window);
    reg_write(pipe_reg(REG_SCORE_SCALE, pipe), 32'(window_scale(slot, window)));
    if (pipe_table[pipe] != slot * 256 + window_table(slot, window)) load_table(pipe, slot, window_table(slot, window));
  endtask

  function automatic bit same_config(input int pipe, input int slot, input int window, input int last_slot, input int last_window);
    if (last_window < 0) return 1'b0;
    return window_scale(slot, window) == window_scale(last_slot, last_window)
        && pipe_table[pipe] == slot * 256 + window_table(slot, window);
  endfunction

  // Windows first, first+stride, ... of a slot on one pipe. A window is queued once the head's window two back has
  // delivered its last beat. A change of scale or table is made under hold once the previous window has started.
  // With late_feed a window is queued only near the end of the one before, so that its writes hold that window's drain.
  bit probe_at_hold;
  bit late_feed [0:1];

  task automatic run_pipe(input int pipe, input int slot, input int first, input int count, input int stride, input int order);
    int head;
    int window;
    int done_base;
    int seen_base;
    int last_window;
    int this_order;
    head = pipe_head[pipe];
    done_base = windows_done[head];
    seen_base = windows_seen[head];
    last_window = -1;
    for (int k = 0; k < count; k++) begin
      window = first + k * stride;
      this_order = (order < 0) ? (window % 3) : order;
      if (k >= 2) wait_done(head, done_base + k - 1);
      if (late_feed[pipe] && k >= 1) begin
        wait_seen(head, seen_base + k);
        while (windows_done[head] < done_base + k && result_position[head] < 248) @(negedge clk);
      end
      if (!pipe_enabled[pipe]) begin
        configure(pipe, slot, window);
        set_ctrl(pipe, CTRL_ENABLE);
        expect_window(head, slot, window);
        push_window(head, slot, window, this_order);
      end else if (same_config(pipe, slot, window, slot, last_window)) begin
        expect_window(head, slot, window);
        push_window(head, slot, window, this_order);
      end else begin
        wait_seen(head, seen_base + k);
        set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
        expect_window(head, slot, window);
        push_window(head, slot, window, this_order);
        if (probe_at_hold) probe_busy(pipe);
        wait_idle(pipe);
        configure(pipe, slot, window);
        set_ctrl(pipe, CTRL_ENABLE);
      end
      if (window_nan[slot][window]) pipe_nan[pipe] = 1'b1;
      last_window = window;
    end
    wait_done(head, done_base + count);
  endtask

  // COMMON CHECKS
  function automatic logic [31:0] expected_errors();
    logic [31:0] value;
    value = 32'h0;
    for (int pipe = 0; pipe < PIPES; pipe++) value[4 * pipe + ERR_NAN] = pipe_nan[pipe];
    return value;
  endfunction

  task automatic check_clean_errors(input string what);
    read_expect(REG_ERROR, expected_errors(), what);
    check(irq === 1'b0, $sformatf("%s: irq set with IRQ_ENABLE clear", what));
  endtask

  task automatic final_check();
    for (int head = 0; head < 8; head++) begin
      if (expect_queue[head].size() != 0) fail($sformatf("head %0d: %0d expected windows never completed", head, expect_queue[head].size()));
      if (token_queue[head].size() != 0) fail($sformatf("head %0d: %0d token beats never sent", head, token_queue[head].size()));
    end
  endtask

  // START
  task automatic init_bench();
    error_count = 0;
    data_errors = 0;
    step = "start";
    cycle = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;
    tok_in_valid = 1'b0;
    tok_in_head = 3'h0;
    tok_in_kind = 2'h0;
    tok_in_index = 7'h0;
    tok_in_data = 256'h0;
    res_in_valid = 1'b0;
    res_in_head = 3'h0;
    res_in_index = 7'h0;
    res_in_half = 1'b0;
    res_in_data = 256'h0;
    token_pause = 1'b0;
    token_idle_percent = 10;
    token_noise_percent = 0;
    result_noise_percent = 0;
    result_bus_full = 1'b0;
    foreign_heads = 8'h00;
    idle_noise = 1'b1;
    token_turn = 0;
    bus_check_on = 1'b0;
    ctl_check_on = 1'b0;
    core_sync_first = 1'b1;
    core_sync_second = 1'b1;
    ctl_sync_first = 1'b1;
    ctl_sync_second = 1'b1;
    ctl_reset_previous = 1'b1;
    for (int k = 0; k < 8; k++) core_reset_at[k] = 1'b1;
    tokens_passed = 0;
    foreign_results_passed = 0;
    slots_to_fill = 0;
    windows_checked = 0;
    last_result_head = -1;
    alternation_previous = -1;
    alternation_left = 0;
    axi_lock = 1'b0;
    table_lock = 1'b0;
    ready_delay_max = 0;
    probe_at_hold = 1'b0;
    commits_done = 0;
    last_response_cycle = 0;
    last_core_release = 0;
    reset_thread_busy = 1'b0;
    workload_running = 1'b0;
    nan_index = 0;
    write_addresses = 0;
    write_data_beats = 0;
    writes_accepted = 0;
    responses_given = 0;
    reads_accepted = 0;
    reads_answered = 0;
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    for (int head = 0; head < 8; head++) begin
      result_position[head] = 0;
      result_open[head] = 1'b0;
      result_drop_ok[head] = 1'b0;
      results_dropped[head] = 0;
      windows_seen[head] = 0;
      windows_done[head] = 0;
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      pipe_head[pipe] = 0;
      pipe_table[pipe] = -1;
      pipe_enabled[pipe] = 1'b0;
      pipe_nan[pipe] = 1'b0;
      late_feed[pipe] = 1'b0;
    end
    for (int word = 0; word < 8; word++) begin
      stage_shadow[word] = 32'h0;
      stage_known[word] = 1'b1;
    end
  endtask

  // Both resets are held from time 0, so no output is judged before they have acted.
  task automatic start_bench();
    wait_cycles(CORE_RESET_CYCLES);
    bus_check_on = 1'b1;
    ctl_check_on = 1'b1;
    ctl_wait();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // PIPES AND HEADS
  // With one pipe the second head is served by no pipe, and its beats are foreign ones.
  task automatic use_heads(input int head_0, input int head_1);
    set_head(0, head_0);
    set_head(1, head_1);
    foreign_heads = 8'hFF & ~(8'h01 << head_0);
    if (PIPES > 1) foreign_heads = foreign_heads & ~(8'h01 << head_1);
  endtask

  // Windows of a head that no pipe serves pass whole, and no result may come for them.
  task automatic pass_case(input int slot, input int head, input string name);
    load_case(slot, name, 1'b0);
    for (int window = 0; window < int'(case_windows[slot]); window++) push_window(head, slot, window, ORDER_INTERLEAVED);
  endtask

  // TESTS
  function automatic logic [255:0] clean_data();
    logic [255:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int d = 0; d < 32; d++) begin
      if (data[8*d +: 7] == 7'h7F) data[8*d +: 8] = 8'h3C;
    end
    return data;
  endfunction

  function automatic token_beat_t loose_beat(input int head, input int kind, input int index, input bit nan);
    token_beat_t beat;
    beat.valid = 1'b1;
    beat.head = 3'(head);
    beat.kind = 2'(kind);
    beat.index = 7'(index);
    beat.data = clean_data();
    if (nan) beat.data[8*5 +: 8] = ($urandom_range(1) == 1) ? 8'hFF : 8'h7F;
    return beat;
  endfunction

  task automatic reset_stage_shadow();
    for (int word = 0; word < 8; word++) begin
      stage_shadow[word] = 32'h0;
      stage_known[word] = 1'b1;
    end
  endtask

  task automatic read_error_bit(input int bit_number, input bit expected, input string what);
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    if (value[bit_number] !== expected) fail($sformatf("%s: ERROR reads %h, bit %0d should be %0d", what, value, bit_number, expected));
  endtask

  task automatic clear_error_bit(input int bit_number, input string what);
    reg_write(REG_ERROR, 32'h1 << bit_number);
    read_error_bit(bit_number, 1'b0, what);
  endtask

  task automatic check_irq(input bit expected, input string what);
    ctl_wait();
    ctl_wait();
    if (irq !== expected) fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  task automatic wait_status_bit(input int pipe, input int bit_number, input string what);
    logic [31:0] status;
    int tries;
    status = 32'h0;
    tries = 0;
    while (!status[bit_number] && tries < 400) begin
      reg_read(pipe_reg(REG_PIPE_STATUS, pipe), status);
      tries = tries + 1;
    end
    if (!status[bit_number]) fail($sformatf("%s: PIPE_STATUS bit %0d of pipe %0d never set", what, bit_number, pipe));
  endtask

  // DIRECTED AND RANDOM WINDOWS

  task automatic run_case(input int pipe, input int slot, input string name);
    int count;
    load_case(slot, name, 1'b1);
    count = int'(case_windows[slot]);
    $display("case %s on pipe %0d", name, pipe);
    run_pipe(pipe, slot, 0, count, 1, ORDER_INTERLEAVED);
    cases_windows = cases_windows + count;
  endtask

  // With swap set the pipes trade their lists, so that every directed window passes through both pipes over two runs.
  // A single pipe computes one list in each of the two runs, while the other list passes on the second head.
  task automatic first_list(input int pipe, input int slot);
    run_case(pipe, slot, "extremes");
    run_case(pipe, slot, "saturation");
    run_case(pipe, slot, "integer_max");
  endtask

  task automatic second_list(input int pipe, input int slot);
    run_case(pipe, slot, "zero_scores");
    run_case(pipe, slot, "v_max");
    run_case(pipe, slot, "rising_max");
    run_case(pipe, slot, "v_subnormal");
  endtask

  task automatic pass_first_list(input int slot, input int head);
    pass_case(slot, head, "extremes");
    pass_case(slot, head, "saturation");
    pass_case(slot, head, "integer_max");
  endtask

  task automatic pass_second_list(input int slot, input int head);
    pass_case(slot, head, "zero_scores");
    pass_case(slot, head, "v_max");
    pass_case(slot, head, "rising_max");
    pass_case(slot, head, "v_subnormal");
  endtask

  task automatic test_directed();
    int first;
    int second;
    step = "directed";
    first = $test$plusargs("swap") ? 1 : 0;
    second = 1 - first;
    use_heads(1, 6);
    token_noise_percent = 5;
    result_noise_percent = 5;
    cases_windows = 0;
    if (PIPES > 1) begin
      fork
        first_list(first, first);
        second_list(second, second);
      join
    end else if (first == 0) begin
      fork
        first_list(0, 0);
        pass_second_list(1, pipe_head[1]);
      join
    end else begin
      fork
        second_list(0, 0);
        pass_first_list(1, pipe_head[1]);
      join
    end
    wait_cycles(16);
    check_clean_errors("after the directed windows");
    check(windows_checked == cases_windows, $sformatf("%0d of %0d windows checked", windows_checked, cases_windows));
  endtask


  task automatic test_random();
    int count;
    step = "random";
    load_case(0, "random", 1'b1);
    count = int'(case_windows[0]);
    use_heads(0, 7);
    token_noise_percent = 5;
    result_noise_percent = 5;
    if (PIPES > 1) begin
      late_feed[1] = 1'b1;
      fork
        run_pipe(0, 0, 0, (count + 1) / 2, 2, -1);
        run_pipe(1, 0, 1, count / 2, 2, -1);
      join
    end else begin
      run_pipe(0, 0, 0, (count + 1) / 2, 2, -1);
      late_feed[0] = 1'b1;
      run_pipe(0, 0, 1, count / 2, 2, -1);
    end
    wait_cycles(16);
    check_clean_errors("after the random windows");
    check(windows_checked == count, $sformatf("%0d of %0d windows checked", windows_checked, count));
  endtask

  // REGISTERS
  function automatic logic [11:0] unmapped_address(input int k);
    case (k)
      0: return 12'h034;
      1: return 12'h038;
      2: return 12'h03C;
      3: return 12'h060;
      4: return 12'h064;
      5: return 12'h068;
      6: return 12'h06C;
      7: return 12'h0FC;
      8: return 12'h100;
      9: return 12'h404;
      10: return 12'h808;
      11: return 12'hFFC;
      12: return 12'h001;
      13: return 12'h002;
      14: return 12'h046;
      15: return 12'h849;
      16: return 12'h050;
      17: return 12'h054;
      18: return 12'h058;
      default: return 12'h05C;
    endcase
  endfunction

  // Pipe 1's registers are unlisted addresses when there is one pipe.
  localparam int UNMAPPED = (PIPES > 1) ? 16 : 20;

  function automatic logic [3:0] bad_strobe(input int k);
    case (k)
      0: return 4'b0000;
      1: return 4'b0001;
      2: return 4'b1000;
      3: return 4'b0111;
      4: return 4'b1110;
      5: return 4'b1011;
      default: return 4'b0101;
    endcase
  endfunction

  logic [31:0] snapshot [0:18];

  function automatic logic [11:0] snapshot_address(input int k);
    if (k < 8) return REG_BIAS_STAGE + 12'(4 * k);
    if (k == 8) return REG_IRQ_ENABLE;
    if (k == 9) return REG_ERROR;
    if (k < 14) return pipe_reg(REG_PIPE_CTRL + 12'(4 * (k - 10)), 0);
    if (k < 18) return pipe_reg(REG_PIPE_CTRL + 12'(4 * (k - 14)), 1);
    return REG_INFO;
  endfunction

  function automatic bit snapshot_exists(input int k);
    return k < 14 || k >= 18 || PIPES > 1;
  endfunction

  task automatic take_snapshot();
    for (int k = 0; k < 19; k++) begin
      if (snapshot_exists(k)) reg_read(snapshot_address(k), snapshot[k]);
      else read_resp_expect(snapshot_address(k), RESP_SLVERR, "register of a missing pipe");
    end
  endtask

  task automatic compare_snapshot(input string what);
    logic [31:0] value;
    for (int k = 0; k < 19; k++) begin
      if (snapshot_exists(k)) begin
        reg_read(snapshot_address(k), value);
        if (value !== snapshot[k]) fail($sformatf("%s: register %h changed from %h to %h", what, snapshot_address(k), snapshot[k], value));
      end else begin
        read_resp_expect(snapshot_address(k), RESP_SLVERR, what);
      end
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] mask;
    int resp;
    int write_resp;
    int read_resp;
    int edges;
    int head;

    step = "reset values";
    read_expect(REG_INFO, INFO_VALUE, "INFO");
    read_expect(REG_ERROR, 32'h0, "ERROR after reset");
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    read_expect(REG_STATUS, 32'h1, "STATUS after reset");
    for (int k = 0; k < 8; k++) read_expect(REG_BIAS_STAGE + 12'(4 * k), 32'h0, "BIAS_STAGE after reset");
    read_expect(REG_BIAS_COMMIT, 32'h0, "BIAS_COMMIT read");
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (pipe < PIPES) begin
        read_expect(pipe_reg(REG_PIPE_CTRL, pipe), 32'h0, "PIPE_CTRL after reset");
        read_expect(pipe_reg(REG_PIPE_HEAD, pipe), 32'h0, "PIPE_HEAD after reset");
        read_expect(pipe_reg(REG_SCORE_SCALE, pipe), 32'h0, "SCORE_SCALE after reset");
        read_expect(pipe_reg(REG_PIPE_STATUS, pipe), 32'h1, "PIPE_STATUS after reset");
      end else begin
        missing_pipe_reads(pipe, "register of a missing pipe after reset");
      end
    end
    check(irq === 1'b0, "irq after reset");

    step = "write and read back";
    ready_delay_max = 3;
    for (int trial = 0; trial < 3; trial++) begin
      value = $urandom;
      reg_write(REG_IRQ_ENABLE, value);
      read_expect(REG_IRQ_ENABLE, value & 32'hFF, "IRQ_ENABLE");
      for (int k = 0; k < 8; k++) begin
        value = $urandom;
        mask = (k == 7) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        reg_write(REG_BIAS_STAGE + 12'(4 * k), value);
        read_expect(REG_BIAS_STAGE + 12'(4 * k), value & mask, "BIAS_STAGE");
      end
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (pipe < PIPES) begin
          value = $urandom;
          reg_write(pipe_reg(REG_PIPE_HEAD, pipe), value);
          read_expect(pipe_reg(REG_PIPE_HEAD, pipe), value & 32'h7, "PIPE_HEAD");
          value = $urandom;
          reg_write(pipe_reg(REG_SCORE_SCALE, pipe), value);
          read_expect(pipe_reg(REG_SCORE_SCALE, pipe), value & 32'hFFFF, "SCORE_SCALE");
        end else begin
          write_expect(pipe_reg(REG_PIPE_HEAD, pipe), $urandom, RESP_SLVERR, "PIPE_HEAD of a missing pipe");
          write_expect(pipe_reg(REG_SCORE_SCALE, pipe), $urandom, RESP_SLVERR, "SCORE_SCALE of a missing pipe");
          missing_pipe_reads(pipe, "register of a missing pipe after a write");
        end
      end
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int bits = 3; bits >= 0; bits--) begin
        value = {$urandom_range(32'h3FFF_FFFF), 2'(bits)};
        if (pipe < PIPES) begin
          reg_write(pipe_reg(REG_PIPE_CTRL, pipe), value);
          read_expect(pipe_reg(REG_PIPE_CTRL, pipe), 32'(bits), "PIPE_CTRL");
        end else begin
          write_expect(pipe_reg(REG_PIPE_CTRL, pipe), value, RESP_SLVERR, "PIPE_CTRL of a missing pipe");
          read_resp_expect(pipe_reg(REG_PIPE_CTRL, pipe), RESP_SLVERR, "PIPE_CTRL of a missing pipe");
        end
      end
    end
    for (int k = 0; k < 8; k++) stage_known[k] = 1'b0;

    step = "write strobes";
    reg_write(REG_IRQ_ENABLE, 32'h5A);
    reg_write(REG_BIAS_STAGE + 12'h8, 32'h1234_5678);
    reg_write(pipe_reg(REG_SCORE_SCALE, PIPES - 1), 32'h0000_2345);
    for (int k = 0; k < 7; k++) begin
      write_expect(REG_IRQ_ENABLE, 32'hA5, RESP_SLVERR, "partial strobe", bad_strobe(k));
      write_expect(REG_BIAS_STAGE + 12'h8, 32'hFFFF_FFFF, RESP_SLVERR, "partial strobe", bad_strobe(k));
      write_expect(pipe_reg(REG_SCORE_SCALE, PIPES - 1), 32'h0000_FFFF, RESP_SLVERR, "partial strobe", bad_strobe(k));
    end
    read_expect(REG_IRQ_ENABLE, 32'h5A, "IRQ_ENABLE after partial strobes");
    read_expect(REG_BIAS_STAGE + 12'h8, 32'h1234_5678, "BIAS_STAGE2 after partial strobes");
    read_expect(pipe_reg(REG_SCORE_SCALE, PIPES - 1), 32'h0000_2345, "SCORE_SCALE after partial strobes");

    step = "unmapped addresses";
    take_snapshot();
    for (int k = 0; k < UNMAPPED; k++) begin
      read_resp_expect(unmapped_address(k), RESP_SLVERR, "unmapped read");
      write_expect(unmapped_address(k), 32'hFFFF_FFFF, RESP_SLVERR, "unmapped write");
    end
    compare_snapshot("after unmapped writes");

    step = "read-only registers";
    axi_write(REG_INFO, 32'h0, resp);
    axi_write(REG_STATUS, 32'h0, resp);
    axi_write(pipe_reg(REG_PIPE_STATUS, 0), 32'hF, resp);
    read_expect(REG_INFO, INFO_VALUE, "INFO after a write");
    read_expect(REG_STATUS, 32'h1, "STATUS after a write");
    read_expect(pipe_reg(REG_PIPE_STATUS, 0), 32'h1, "PIPE_STATUS after a write");

    step = "write and read together";
    axi_transfer(1'b1, 1'b1, 1'b0, REG_IRQ_ENABLE, 32'h3C, 4'hF, REG_IRQ_ENABLE, write_resp, read_resp, data, edges);
    check(write_resp == RESP_OKAY && read_resp == RESP_OKAY, "write and read of IRQ_ENABLE together");
    check(data === 32'h3C, $sformatf("read beside a write of IRQ_ENABLE returned %h, expected the new value 3c", data));
    axi_transfer(1'b1, 1'b1, 1'b0, REG_BIAS_STAGE + 12'h14, 32'hCAFE_F00D, 4'hF, REG_BIAS_STAGE + 12'h14, write_resp, read_resp, data, edges);
    check(data === 32'hCAFE_F00D, $sformatf("read beside a write of BIAS_STAGE5 returned %h", data));
    axi_transfer(1'b1, 1'b1, 1'b0, pipe_reg(REG_PIPE_HEAD, PIPES - 1), 32'h3, 4'hF, REG_INFO, write_resp, read_resp, data, edges);
    check(write_resp == RESP_OKAY && data === INFO_VALUE, "write of the last pipe's PIPE_HEAD beside a read of INFO");
    read_expect(pipe_reg(REG_PIPE_HEAD, PIPES - 1), 32'h3, "PIPE_HEAD written beside a read");
    if (PIPES == 1) begin
      axi_transfer(1'b1, 1'b1, 1'b0, pipe_reg(REG_PIPE_HEAD, 1), 32'h5, 4'hF, pipe_reg(REG_PIPE_HEAD, 1), write_resp, read_resp, data, edges);
      check(write_resp == RESP_SLVERR && read_resp == RESP_SLVERR && data === 32'h0, "write and read of the missing pipe's PIPE_HEAD together");
      read_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h3, "PIPE_HEAD0 after a write to the missing pipe");
    end
    axi_transfer(1'b1, 1'b1, 1'b0, 12'h070, 32'h1, 4'hF, 12'h03C, write_resp, read_resp, data, edges);
    check(write_resp == RESP_SLVERR && read_resp == RESP_SLVERR, "unmapped write and read together");
    second_read_behind_write(REG_IRQ_ENABLE, 32'h96, 32'h96, REG_BIAS_STAGE + 12'h14, 32'hCAFE_F00D);
    read_behind_second_write(REG_BIAS_STAGE, 32'h1357_9BDF, REG_IRQ_ENABLE, 32'h69);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    ready_delay_max = 0;

    step = "commit rules";
    commit_row(0, 45, RESP_SLVERR, "commit of row 45");
    commit_row(1, 63, RESP_SLVERR, "commit of row 63");
    if (PIPES == 1) commit_row(1, 3, RESP_SLVERR, "commit to the missing pipe");

    step = "enable rules";
    use_heads(2, 5);
    reg_write(pipe_reg(REG_SCORE_SCALE, 0), 32'h1000);
    set_ctrl(0, CTRL_ENABLE);
    read_expect(pipe_reg(REG_PIPE_STATUS, 0), 32'h0, "PIPE_STATUS enabled without tokens");
    write_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h4, RESP_SLVERR, "PIPE_HEAD while enabled");
    read_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h2, "PIPE_HEAD after a refused write");
    write_expect(pipe_reg(REG_SCORE_SCALE, 0), 32'h2222, RESP_SLVERR, "SCORE_SCALE while enabled and not held");
    read_expect(pipe_reg(REG_SCORE_SCALE, 0), 32'h1000, "SCORE_SCALE after a refused write");
    commit_row(0, 3, RESP_SLVERR, "commit while enabled and not held");
    set_ctrl(0, CTRL_ENABLE | CTRL_HOLD);
    read_expect(pipe_reg(REG_PIPE_STATUS, 0), 32'h1, "PIPE_STATUS enabled and held");
    write_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h4, RESP_SLVERR, "PIPE_HEAD while enabled and held");
    write_expect(pipe_reg(REG_SCORE_SCALE, 0), 32'h2222, RESP_OKAY, "SCORE_SCALE while held");
    read_expect(pipe_reg(REG_SCORE_SCALE, 0), 32'h2222, "SCORE_SCALE written while held");
    set_ctrl(0, CTRL_ENABLE);

    step = "sticky error and irq";
    send_token(loose_beat(2, 0, 0, 1'b0));
    send_token(loose_beat(2, 0, 5, 1'b0));
    wait_cycles(12);
    read_expect(REG_ERROR, 32'h2, "sequence error of pipe 0");
    check_irq(1'b0, "no enable");
    reg_write(REG_IRQ_ENABLE, 32'hFD);
    check_irq(1'b0, "other enables");
    reg_write(REG_IRQ_ENABLE, 32'h02);
    check_irq(1'b1, "sequence error enabled");
    reg_write(REG_ERROR, 32'h0);
    read_expect(REG_ERROR, 32'h2, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'hFFFF_FFFD);
    read_expect(REG_ERROR, 32'h2, "ERROR after clearing other bits");
    reg_write(REG_ERROR, 32'h2);
    read_expect(REG_ERROR, 32'h0, "ERROR after W1C");
    check_irq(1'b0, "error cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    set_ctrl(0, 32'h0);

    step = "busy pipes";
    load_case(0, "random", 1'b1);
    configure(0, 0, 0);
    if (PIPES > 1) begin
      configure(1, 0, 1);
    end else begin
      // A commit to the missing pipe must leave pipe 0's rows as they are, which the window's results show.
      stage_row({15{16'h7ABC}});
      commit_row(1, 0, RESP_SLVERR, "commit to the missing pipe");
      commit_row(1, 44, RESP_SLVERR, "commit to the missing pipe");
    end
    set_ctrl(0, CTRL_ENABLE);
    if (PIPES > 1) set_ctrl(1, CTRL_ENABLE);
    expect_window(2, 0, 0);
    push_window(2, 0, 0, ORDER_INTERLEAVED);
    pipe_nan[0] = window_nan[0][0];
    wait_status_bit(0, STATUS_FILLING, "first window filling");
    wait_status_bit(0, STATUS_BUSY, "first window started");
    push_window(2, 0, 2 % int'(case_windows[0]), ORDER_BLOCKS);
    if (window_nan[0][2 % int'(case_windows[0])]) pipe_nan[0] = 1'b1;
    if (PIPES > 1) begin
      expect_window(5, 0, 1);
      pipe_nan[1] = window_nan[0][1];
    end
    push_window(5, 0, 1, ORDER_KV_FIRST);
    wait_tokens_sent(2);
    wait_cycles(4);
    read_expect(pipe_reg(REG_PIPE_STATUS, 0), 32'h6, "PIPE_STATUS busy with a full buffer waiting");
    probe_busy(0);
    write_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h4, RESP_SLVERR, "PIPE_HEAD while busy");

    step = "disable while busy";
    set_ctrl(0, 32'h0);
    read_expect(pipe_reg(REG_PIPE_STATUS, 0), 32'h2, "PIPE_STATUS busy after disable");
    write_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h4, RESP_OKAY, "PIPE_HEAD while disabled and busy");
    pipe_head[0] = 4;
    if (PIPES > 1) begin
      wait_status_bit(1, STATUS_BUSY, "second pipe started");
      probe_busy(1);
    end
    wait_done(2, 1);
    if (PIPES > 1) wait_done(5, 1);
    wait_cycles(600);
    read_expect(pipe_reg(REG_PIPE_STATUS, 0), 32'h1, "PIPE_STATUS idle after disable");
    if (PIPES > 1) read_expect(pipe_reg(REG_PIPE_STATUS, 1), 32'h0, "PIPE_STATUS enabled and waiting");
    else missing_pipe_reads(1, "register of the missing pipe after the busy windows");
    check_clean_errors("after the busy windows");
  endtask

  // BRING-UP WITH DISTINCT HEADS
  task automatic test_bringup();
    int count;
    step = "bring-up";
    load_case(0, "random", 1'b1);
    count = int'(case_windows[0]);
    use_heads(5, 2);
    token_noise_percent = 5;
    result_noise_percent = 5;
    configure(0, 0, 0);
    if (PIPES > 1) configure(1, 0, 1);
    set_ctrl(0, CTRL_ENABLE);
    set_ctrl(1, CTRL_ENABLE);
    push_window(0, 0, 2 % count, ORDER_INTERLEAVED);
    push_window(1, 0, 3 % count, ORDER_INTERLEAVED);
    expect_window(5, 0, 0);
    push_window(5, 0, 0, ORDER_INTERLEAVED);
    if (PIPES > 1) expect_window(2, 0, 1);
    push_window(2, 0, 1, ORDER_INTERLEAVED);
    pipe_nan[0] = window_nan[0][0];
    if (PIPES > 1) pipe_nan[1] = window_nan[0][1];
    wait_seen(5, 1);

    step = "new head while the window computes";
    set_ctrl(0, 32'h0);
    set_head(0, 6);
    foreign_heads = 8'hFF & ~8'h40;
    if (PIPES > 1) foreign_heads = foreign_heads & ~8'h04;
    set_ctrl(0, CTRL_ENABLE | CTRL_HOLD);
    push_window(5, 0, 3 % count, ORDER_BLOCKS);
    expect_window(6, 0, 2 % count);
    push_window(6, 0, 2 % count, ORDER_INTERLEAVED);
    if (window_nan[0][2 % count]) pipe_nan[0] = 1'b1;
    wait_idle(0);
    configure(0, 0, 2 % count);
    set_ctrl(0, CTRL_ENABLE);
    wait_done(5, 1);
    if (PIPES > 1) wait_done(2, 1);
    wait_done(6, 1);
    wait_cycles(16);
    read_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h6, "PIPE_HEAD0");
    if (PIPES > 1) read_expect(pipe_reg(REG_PIPE_HEAD, 1), 32'h2, "PIPE_HEAD1");
    else missing_pipe_reads(1, "register of the missing pipe after bring-up");
    check_clean_errors("after bring-up");
  endtask

  // LAYER CHANGE UNDER HOLD
  // The pipe is released from hold while the next window streams in, so its K and V writes hold the new window's start.
  task automatic layer_release_into_fill(input int pipe);
    int head;
    int seen_base;
    int done_base;
    head = pipe_head[pipe];
    seen_base = windows_seen[head];
    done_base = windows_done[head];
    configure(pipe, 0, 1);
    set_ctrl(pipe, CTRL_ENABLE);
    expect_window(head, 0, 1);
    push_window(head, 0, 1, ORDER_BLOCKS);
    if (window_nan[0][1]) pipe_nan[pipe] = 1'b1;
    wait_seen(head, seen_base + 1);
    set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
    expect_window(head, 0, 3);
    push_window(head, 0, 3, ORDER_INTERLEAVED);
    if (window_nan[0][3]) pipe_nan[pipe] = 1'b1;
    probe_busy(pipe);
    wait_idle(pipe);
    configure(pipe, 0, 3);
    wait_tokens_sent(head);
    wait_done(head, done_base + 1);
    check(same_config(pipe, 0, 2, 0, 3), "layer case windows 2 and 3 differ in scale or table");
    expect_window(head, 0, 2);
    push_window(head, 0, 2, ORDER_BLOCKS);
    if (window_nan[0][2]) pipe_nan[pipe] = 1'b1;
    wait_cycles(150);
    set_ctrl(pipe, CTRL_ENABLE);
    wait_done(head, done_base + 3);
  endtask

  task automatic test_layer();
    int count;
    step = "layer change";
    load_case(0, "layer", 1'b1);
    count = int'(case_windows[0]);
    check(count == 4 && window_table(0, 1) != window_table(0, 3) && window_table(0, 0) != window_table(0, 2),
          "the layer case is not two windows of one layer followed by two of the next");
    use_heads(3, 4);
    token_noise_percent = 5;
    result_noise_percent = 5;
    probe_at_hold = 1'b1;
    if (PIPES > 1) begin
      fork
        run_pipe(0, 0, 0, 2, 2, ORDER_INTERLEAVED);
        layer_release_into_fill(1);
      join
    end else begin
      run_pipe(0, 0, 0, 2, 2, ORDER_INTERLEAVED);
      set_ctrl(0, 32'h0);
      layer_release_into_fill(0);
    end
    wait_cycles(16);
    check_clean_errors("after the layer change");
    check(windows_checked == 5, $sformatf("%0d of 5 windows checked", windows_checked));
  endtask

  // SEQUENCE ERRORS
  // The second half runs on the last pipe, which is pipe 0 itself when there is one.
  task automatic test_seqerr();
    int count;
    int window;
    int last;
    int head;
    token_beat_t beat;
    step = "sequence errors";
    load_case(0, "errors", 1'b1);
    count = int'(case_windows[0]);
    use_heads(4, 1);
    last = PIPES - 1;
    token_noise_percent = 5;
    result_noise_percent = 5;

    step = "K60 dropped, kinds in blocks";
    configure(0, 0, 1 % count);
    set_ctrl(0, CTRL_ENABLE);
    push_window(4, 0, 0, ORDER_BLOCKS, 188, 188);
    if (window_nan[0][0]) pipe_nan[0] = 1'b1;
    wait_tokens_sent(4);
    wait_cycles(12);
    read_error_bit(ERR_SEQUENCE, 1'b1, "K60 missing");
    clear_error_bit(ERR_SEQUENCE, "sequence error cleared");
    expect_window(4, 0, 1 % count);
    push_window(4, 0, 1 % count, ORDER_INTERLEAVED);
    if (window_nan[0][1 % count]) pipe_nan[0] = 1'b1;
    wait_tokens_sent(4);
    wait_cycles(12);
    read_error_bit(ERR_SEQUENCE, 1'b0, "window after the lost one");

    step = "early Q0";
    check(same_config(0, 0, 3 % count, 0, 1 % count), "errors case windows 1 and 3 differ in scale or table");
    push_window(4, 0, 2 % count, ORDER_INTERLEAVED, -1, -1, 100);
    if (window_nan[0][2 % count]) pipe_nan[0] = 1'b1;
    expect_window(4, 0, 3 % count);
    push_window(4, 0, 3 % count, ORDER_INTERLEAVED);
    if (window_nan[0][3 % count]) pipe_nan[0] = 1'b1;
    wait_tokens_sent(4);
    wait_cycles(12);
    read_error_bit(ERR_SEQUENCE, 1'b1, "Q0 before the window was complete");
    clear_error_bit(ERR_SEQUENCE, "early Q0 cleared");

    step = "stray beats";
    window = 2 % count;
    head = pipe_head[last];
    if (PIPES > 1) begin
      configure(1, 0, window);
      set_ctrl(1, CTRL_ENABLE);
    end else begin
      prepare_window(0, 0, window);
    end
    send_token(loose_beat(head, 1, 0, 1'b0));
    send_token(loose_beat(head, 2, 0, 1'b0));
    send_token(loose_beat(head, 0, 5, 1'b0));
    send_token(loose_beat(head, 3, 0, 1'b1));
    send_token(loose_beat(head, 1, 1, 1'b1));
    wait_cycles(12);
    read_error_bit(4 * last + ERR_SEQUENCE, 1'b0, "beats before Q0");
    read_error_bit(4 * last + ERR_NAN, 1'b0, "NaN in beats that were not taken");

    step = "twenty idle cycles mid-window";
    push_window(head, 0, 0, ORDER_INTERLEAVED, 150, 169);
    if (window_nan[0][0]) pipe_nan[last] = 1'b1;
    wait_tokens_sent(head);
    wait_cycles(12);
    read_error_bit(4 * last + ERR_SEQUENCE, 1'b1, "twenty beats missing");
    clear_error_bit(4 * last + ERR_SEQUENCE, "gap error cleared");

    step = "reserved kind inside a window";
    expect_window(head, 0, window);
    push_window(head, 0, window, ORDER_BLOCKS, -1, -1, 200);
    beat = loose_beat(head, 3, 72, 1'b1);
    token_queue[head].push_back(beat);
    beat = loose_beat(head, 3, 0, 1'b0);
    token_queue[head].push_back(beat);
    push_window(head, 0, window, ORDER_BLOCKS, 0, 199);
    if (window_nan[0][window]) pipe_nan[last] = 1'b1;
    wait_tokens_sent(head);
    wait_cycles(12);
    read_error_bit(4 * last + ERR_SEQUENCE, 1'b0, "reserved kind");

    if (PIPES > 1) begin
      wait_done(4, 2);
      wait_done(1, 1);
    end else begin
      wait_done(4, 3);
    end
    wait_cycles(16);
    check_clean_errors("after the sequence errors");
  endtask

  // OVERRUNS AND NAN EVENTS

  int nan_pipe;                                 // pipe that takes the NaN beats

  task automatic send_nan(input int at_edge);
    schedule_token(loose_beat(pipe_head[nan_pipe], 1, nan_index, 1'b1), at_edge);
    nan_index = nan_index + 1;
  endtask

  task automatic nan_clear_sweep();
    int first_edge_of_write;
    int nan_edge;
    int start;
    bit outcome;
    bit seen_set;
    logic [31:0] value;
    int resp;
    string outcomes;
    outcomes = "";
    seen_set = 1'b0;
    for (int offset = -16; offset <= 12; offset = offset + ((offset < -4 || offset > 6) ? 4 : 1)) begin
      ctl_wait();
      start = int'(cycle);
      first_edge_of_write = start + 19;
      nan_edge = first_edge_of_write + offset;
      send_nan(nan_edge);
      repeat (9) ctl_wait();
      axi_write(REG_ERROR, 32'h1 << (4 * nan_pipe + ERR_NAN), resp, 4'hF, 1'b1);
      check(resp == RESP_OKAY, "ERROR clear answered");
      while (int'(cycle) < nan_edge + 12) @(negedge clk);
      reg_read(REG_ERROR, value);
      outcome = value[4 * nan_pipe + ERR_NAN];
      if (offset == -16 && outcome) fail("NaN event 16 cycles before the clear survived it");
      if (offset >= 0 && nan_edge >= last_response_cycle && !outcome) fail($sformatf("NaN event at %0d after the clear's response was lost", offset));
      if (seen_set && !outcome) fail($sformatf("NaN event at offset %0d lost although an earlier one survived", offset));
      if (outcome) seen_set = 1'b1;
      outcomes = {outcomes, $sformatf(" %0d:%0d", offset, outcome)};
      if (outcome) clear_error_bit(4 * nan_pipe + ERR_NAN, "NaN cleared in the sweep");
    end
    $display("NaN against its clear, offset:bit%s", outcomes);
  endtask

  task automatic nan_events();
    int edge_now;
    int bit_nan;
    bit_nan = 4 * nan_pipe + ERR_NAN;
    step = "NaN in consecutive cycles";
    set_ctrl(nan_pipe, CTRL_ENABLE);
    reg_write(REG_IRQ_ENABLE, 32'h1 << bit_nan);
    nan_index = 0;
    wait_cycles(2);
    edge_now = int'(cycle);
    schedule_token(loose_beat(pipe_head[nan_pipe], 0, 0, 1'b0), edge_now + 4);
    send_nan(edge_now + 5);
    send_nan(edge_now + 6);
    wait_cycles(16);
    read_error_bit(bit_nan, 1'b1, "two NaN beats in consecutive cycles");
    check_irq(1'b1, "NaN enabled");
    clear_error_bit(bit_nan, "NaN cleared");
    check_irq(1'b0, "NaN cleared");
    for (int parity = 0; parity < 2; parity++) begin
      edge_now = int'(cycle);
      if ((edge_now + 4) % 2 != parity) edge_now = edge_now + 1;
      send_nan(edge_now + 4);
      wait_cycles(16);
      read_error_bit(bit_nan, 1'b1, $sformatf("one NaN beat on an edge of parity %0d", parity));
      clear_error_bit(bit_nan, "NaN cleared");
    end
    edge_now = int'(cycle);
    send_nan(edge_now + 4);
    send_nan(edge_now + 5);
    send_nan(edge_now + 6);
    wait_cycles(16);
    read_error_bit(bit_nan, 1'b1, "three NaN beats in consecutive cycles");
    clear_error_bit(bit_nan, "NaN cleared");

    step = "NaN against its clear";
    nan_clear_sweep();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    set_ctrl(nan_pipe, 32'h0);
    read_error_bit(4 * nan_pipe + ERR_SEQUENCE, 1'b0, "NaN beats in index order");
  endtask

  // After the full result bus every queue holds four beats, so the next 4 x PIPES idle slots must all be filled.
  // Two pipes then alternate, and one pipe fills every slot.
  task automatic fill_after_full_bus();
    result_bus_full = 1'b1;
    wait_cycles(1200);
    if (PIPES > 1) begin
      alternation_previous = last_result_head;
      alternation_left = 8;
    end
    slots_to_fill = 4 * PIPES;
    result_bus_full = 1'b0;
  endtask

  task automatic test_overrun();
    int count;
    step = "token overrun";
    load_case(0, "errors", 1'b1);
    count = int'(case_windows[0]);
    use_heads(3, 6);
    token_noise_percent = 5;
    result_noise_percent = 5;
    configure(0, 0, 0);
    check(same_config(0, 0, 1 % count, 0, 0), "errors case windows 0 and 1 differ in scale or table");
    set_ctrl(0, CTRL_ENABLE);
    expect_window(3, 0, 0);
    push_window(3, 0, 0, ORDER_INTERLEAVED);
    expect_window(3, 0, 1 % count);
    push_window(3, 0, 1 % count, ORDER_BLOCKS);
    pipe_nan[0] = window_nan[0][0] || window_nan[0][1 % count];
    wait_tokens_sent(3);
    wait_status_bit(0, STATUS_FULL, "second window waiting");
    push_window(3, 0, 2 % count, ORDER_INTERLEAVED);
    wait_tokens_sent(3);
    wait_cycles(12);
    read_error_bit(ERR_TOKEN_OVERRUN, 1'b1, "third window");
    read_error_bit(ERR_SEQUENCE, 1'b0, "beats after a dropped Q0");
    check_irq(1'b0, "token overrun without enable");
    reg_write(REG_IRQ_ENABLE, 32'h1 << ERR_TOKEN_OVERRUN);
    check_irq(1'b1, "token overrun enabled");
    clear_error_bit(ERR_TOKEN_OVERRUN, "token overrun cleared");
    check_irq(1'b0, "token overrun cleared");

    // With one pipe the NaN beats wait until both of its buffers are free again.
    nan_pipe = PIPES - 1;
    if (PIPES > 1) begin
      nan_events();

      step = "result overrun";
      configure(1, 0, 2 % count);
      set_ctrl(1, CTRL_ENABLE);
      result_drop_ok[6] = 1'b1;
      expect_window(6, 0, 2 % count);
      push_window(6, 0, 2 % count, ORDER_KV_FIRST);
      if (window_nan[0][2 % count]) pipe_nan[1] = 1'b1;
      wait_seen(3, 2);
      wait_seen(6, 1);
      result_drop_ok[3] = 1'b1;
      fill_after_full_bus();
      wait_done(6, 1);
      wait_done(3, 2);
      check(alternation_left == 0, "fewer than eight result beats after the full result bus");
      check(results_dropped[3] > 0 && results_dropped[6] > 0, "a full result bus dropped no result beat");
      read_error_bit(ERR_RESULT_OVERRUN, 1'b1, "result beats dropped");
      read_error_bit(4 + ERR_RESULT_OVERRUN, 1'b1, "result beats dropped");
    end else begin
      step = "result overrun";
      wait_seen(3, 2);
      result_drop_ok[3] = 1'b1;
      fill_after_full_bus();
      wait_done(3, 2);
      check(results_dropped[3] > 0, "a full result bus dropped no result beat");
      read_expect(REG_ERROR, expected_errors() | (32'h1 << ERR_RESULT_OVERRUN), "result beats dropped by the one pipe");
      reg_write(REG_IRQ_ENABLE, 32'hF0);
      check_irq(1'b0, "result overrun with only the missing pipe's enables");
    end
    check(slots_to_fill == 0, "idle result slots after the full result bus were not all filled");
    reg_write(REG_IRQ_ENABLE, 32'h1 << ERR_RESULT_OVERRUN);
    check_irq(1'b1, "result overrun enabled");
    clear_error_bit(ERR_RESULT_OVERRUN, "result overrun cleared");
    check_irq(1'b0, "result overrun cleared");
    if (PIPES > 1) clear_error_bit(4 + ERR_RESULT_OVERRUN, "result overrun cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    if (PIPES == 1) nan_events();
    wait_cycles(16);
    check_clean_errors("after the overruns");
  endtask

  // RESETS

  task automatic core_reset_at_edge(input int at_edge, input int cycles);
    reset_thread_busy = 1'b1;
    while (int'(cycle) < at_edge - 1) @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    last_core_release = int'(cycle);
    reset_thread_busy = 1'b0;
  endtask

  task automatic control_reset_at_edge(input int at_edge);
    reset_thread_busy = 1'b1;
    while (int'(cycle) < at_edge - 1) @(negedge clk);
    ctl_rst_n = 1'b0;
    repeat (CONTROL_RESET_CYCLES) @(posedge ctl_clk);
    ctl_wait();
    ctl_rst_n = 1'b1;
    reset_thread_busy = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int tries;
    value = 32'h0;
    tries = 0;
    while (!value[0] && tries < 40) begin
      reg_read(REG_STATUS, value);
      tries = tries + 1;
    end
    if (!value[0]) fail("STATUS core ready never returned after a core reset");
  endtask

  task automatic wait_reset_thread();
    while (reset_thread_busy) @(negedge clk);
    wait_cycles(4);
  endtask

  function automatic int window_with_table(input int slot, input int table_number, input int preferred);
    int window;
    for (int k = 0; k < int'(case_windows[slot]); k++) begin
      window = (preferred + k) % int'(case_windows[slot]);
      if (window_table(slot, window) == table_number) return window;
    end
    return preferred % int'(case_windows[slot]);
  endfunction

  // Hold keeps a filling window from starting while its scale is written.
  task automatic prepare_window(input int pipe, input int slot, input int window);
    set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
    wait_idle(pipe);
    configure(pipe, slot, window);
    set_ctrl(pipe, CTRL_ENABLE);
  endtask

  task automatic make_sequence_error(input int pipe);
    send_token(loose_beat(pipe_head[pipe], 0, 0, 1'b0));
    send_token(loose_beat(pipe_head[pipe], 0, 2, 1'b0));
    wait_cycles(12);
    read_error_bit(4 * pipe + ERR_SEQUENCE, 1'b1, "sequence error made on purpose");
  endtask

  task automatic commit_core_reset_sweep(input int pipe, input int table_number);
    int offset;
    int first_edge_of_write;
    int resp;
    int response_edge;
    bit rewrite [0:16];
    string outcomes;
    outcomes = "";
    for (int i = 0; i < 17; i++) begin
      offset = (i < 5) ? (-12 + 2 * i) : (i < 12) ? (i - 7) : (6 + 3 * (i - 12));
      stage_row({15{16'(16'h5A00 + i)}});
      ctl_wait();
      first_edge_of_write = int'(cycle) + 17;
      fork
        core_reset_at_edge(first_edge_of_write + offset, CORE_RESET_CYCLES);
      join_none
      repeat (8) ctl_wait();
      last_response_cycle = 0;
      axi_write(REG_BIAS_COMMIT, 32'(256 * pipe + 1 + i), resp, 4'hF, 1'b1);
      response_edge = last_response_cycle;
      rewrite[i] = (resp == RESP_OKAY);
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, (resp == RESP_OKAY) ? "O" : (resp == RESP_SLVERR) ? "S" : "-")};
      if (resp == RESP_OKAY) commits_done = commits_done + 1;
      if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("commit against a core reset at %0d answered %s", offset, resp_name(resp)));
      if (offset <= -6 && resp != RESP_SLVERR) fail($sformatf("commit with the core in reset since %0d cycles answered %s", -offset, resp_name(resp)));
      if (resp == RESP_SLVERR && response_edge < first_edge_of_write + offset) fail($sformatf("commit answered SLVERR before the core reset at %0d", offset));
      wait_reset_thread();
      wait_core_ready();
    end
    $display("commit against a core reset, offset:response%s", outcomes);
    for (int i = 0; i < 17; i++) begin
      if (rewrite[i]) begin
        stage_row(bias_line(0, 45 * table_number + 1 + i));
        commit_row(pipe, 1 + i, RESP_OKAY, "rewrite after the sweep");
      end
    end
  endtask

  task automatic commit_control_reset_sweep(input int pipe, input int table_number);
    int offset;
    int first_edge_of_write;
    int resp;
    string outcomes;
    outcomes = "";
    for (int i = 0; i < 11; i++) begin
      offset = (i < 8) ? (i - 2) : (6 + 2 * (i - 8));
      stage_row({15{16'(16'h6B00 + i)}});
      ctl_wait();
      first_edge_of_write = int'(cycle) + 5;
      fork
        control_reset_at_edge(first_edge_of_write + offset);
      join_none
      repeat (2) ctl_wait();
      axi_write(REG_BIAS_COMMIT, 32'(256 * pipe + 20 + i), resp, 4'hF, 1'b1);
      if (resp == RESP_SLVERR) fail($sformatf("commit against a control reset at %0d answered SLVERR", offset));
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, (resp == RESP_OKAY) ? "O" : (resp == RESP_SLVERR) ? "S" : "-")};
      wait_reset_thread();
      reset_stage_shadow();
      stage_row(bias_line(0, 45 * table_number + 20 + i));
      commit_row(pipe, 20 + i, RESP_OKAY, "commit after a control reset");
    end
    $display("commit against a control reset, offset:response%s", outcomes);
  endtask

  task automatic clear_reset_sweep();
    int offset;
    int first_edge_of_write;
    int resp;
    logic [31:0] value;
    string outcomes;
    outcomes = "";
    for (int i = 0; i < 18; i++) begin
      offset = (i < 7) ? (2 * i - 4) : (i - 7);
      if (i == 7) begin
        step = "clear against a control reset";
      end
      make_sequence_error(0);
      ctl_wait();
      first_edge_of_write = int'(cycle) + 5;
      fork
        if (i < 7) core_reset_at_edge(first_edge_of_write + offset, CORE_RESET_CYCLES);
        else control_reset_at_edge(first_edge_of_write + offset);
      join_none
      repeat (2) ctl_wait();
      axi_write(REG_ERROR, 32'h1 << ERR_SEQUENCE, resp, 4'hF, 1'b1);
      if (i < 7 && resp == RESP_ABORTED) fail($sformatf("clear against a core reset at %0d got no response", offset));
      if (i >= 7 && resp == RESP_SLVERR) fail($sformatf("clear against a control reset at %0d answered SLVERR", offset));
      outcomes = {outcomes, $sformatf(" %s%0d:%s", (i < 7) ? "core" : "control", offset, (resp == RESP_OKAY) ? "O" : (resp == RESP_SLVERR) ? "S" : "-")};
      wait_reset_thread();
      if (i < 7) begin
        wait_core_ready();
        read_error_bit(ERR_SEQUENCE, 1'b0, "sticky error after a core reset");
      end else begin
        reset_stage_shadow();
        set_head(0, 2);
        set_ctrl(0, CTRL_ENABLE);
        reg_read(REG_ERROR, value);
        if (value[ERR_SEQUENCE]) clear_error_bit(ERR_SEQUENCE, "clear after a control reset");
      end
      make_sequence_error(0);
      wait_cycles(40);
      read_error_bit(ERR_SEQUENCE, 1'b1, "sticky error held after the reset");
      clear_error_bit(ERR_SEQUENCE, "clear after the reset");
    end
    $display("clear against a reset, offset:response%s", outcomes);
  endtask

  // Pipe 1's share of the work, its sticky error, its commits and its scale, falls to pipe 0 when there is one pipe.
  task automatic test_resets();
    int count;
    int table_0;
    int table_1;
    int last;
    int table_last;
    int window;
    int write_resp;
    int read_resp;
    int edges;
    logic [31:0] data;
    token_beat_t beat;

    step = "resets: setup";
    load_case(0, "random", 1'b1);
    count = int'(case_windows[0]);
    use_heads(2, 7);
    token_noise_percent = 5;
    result_noise_percent = 5;
    table_0 = window_table(0, 0);
    table_1 = window_table(0, 1 % count);
    last = PIPES - 1;
    table_last = (PIPES > 1) ? table_1 : table_0;
    configure(0, 0, 0);
    if (PIPES > 1) configure(1, 0, 1 % count);
    stage_row(bias_line(0, 45 * table_last));
    commit_row(last, 0, RESP_OKAY, "extra commit");
    if (PIPES == 1) begin
      stage_row(bias_line(0, 45 * table_last + 1));
      commit_row(last, 1, RESP_OKAY, "extra commit");
    end
    check(commits_done % 2 == 1, "the commits before the control reset are not an odd number");
    reg_write(REG_IRQ_ENABLE, 32'h1 << (4 * last + ERR_SEQUENCE));
    set_ctrl(last, CTRL_ENABLE);
    make_sequence_error(last);
    check_irq(1'b1, "sequence error of the last pipe enabled");

    step = "core reset in mid-traffic";
    set_ctrl(0, CTRL_ENABLE);
    expect_window(2, 0, 0);
    push_window(2, 0, 0, ORDER_INTERLEAVED);
    wait_seen(2, 1);
    while (result_position[2] < 40) @(negedge clk);
    push_window(7, 0, 2 % count, ORDER_INTERLEAVED);
    wait_cycles(150);
    window = window_with_table(0, table_0, 2);
    fork
      begin
        core_reset();
        last_core_release = int'(cycle);
        schedule_token(foreign_token(), last_core_release + 2);
        schedule_token(window_beat(2, 0, window, 0, 0), last_core_release + 3);
      end
      begin
        wait_cycles(3);
        read_expect(REG_STATUS, 32'h0, "STATUS during a core reset");
      end
    join
    forget_windows(2);
    pipe_nan[0] = 1'b0;
    pipe_nan[1] = 1'b0;
    expect_window(2, 0, window);
    push_window(2, 0, window, ORDER_BLOCKS, 0, 0);
    if (window_nan[0][window]) pipe_nan[0] = 1'b1;
    wait_core_ready();
    read_expect(REG_ERROR, 32'h0, "ERROR after a core reset");
    check_irq(1'b0, "sticky errors cleared by the core reset");
    read_expect(REG_IRQ_ENABLE, 32'h1 << (4 * last + ERR_SEQUENCE), "IRQ_ENABLE kept by a core reset");
    read_expect(pipe_reg(REG_PIPE_HEAD, 0), 32'h2, "PIPE_HEAD0 kept by a core reset");
    if (PIPES > 1) read_expect(pipe_reg(REG_PIPE_HEAD, 1), 32'h7, "PIPE_HEAD1 kept by a core reset");
    else missing_pipe_reads(1, "register of the missing pipe after a core reset");
    read_expect(pipe_reg(REG_PIPE_CTRL, 0), CTRL_ENABLE, "PIPE_CTRL0 kept by a core reset");
    read_expect(pipe_reg(REG_SCORE_SCALE, last), 32'(window_scale(0, (PIPES > 1) ? 1 % count : 0)), "SCORE_SCALE kept by a core reset");
    prepare_window(0, 0, window);
    if (PIPES > 1) begin
      window = window_with_table(0, table_1, 3);
      prepare_window(1, 0, window);
      expect_window(7, 0, window);
      push_window(7, 0, window, ORDER_INTERLEAVED);
      if (window_nan[0][window]) pipe_nan[1] = 1'b1;
    end

    step = "windows after the core reset";
    wait_seen(2, 2);
    if (PIPES > 1) wait_seen(7, 1);

    step = "control reset in mid-window";
    push_window(2, 0, 4 % count, ORDER_INTERLEAVED);
    wait_tokens_sent(2);
    wait_status_bit(0, STATUS_FULL, "third window waiting");
    push_window(7, 0, 0, ORDER_INTERLEAVED, -1, -1, 200);
    if (window_nan[0][4 % count]) pipe_nan[0] = 1'b1;
    if (PIPES > 1 && window_nan[0][0]) pipe_nan[1] = 1'b1;
    wait_cycles(100);
    control_reset();
    axi_transfer(1'b0, 1'b1, 1'b1, 12'h0, 32'h0, 4'h0, REG_INFO, write_resp, read_resp, data, edges);
    check(read_resp == RESP_OKAY && data === INFO_VALUE, "read in the first cycle after a control reset");
    check(edges == 3, $sformatf("read presented at the release of the control reset was taken at edge %0d, expected 3", edges));
    reset_stage_shadow();
    pipe_enabled[0] = 1'b0;
    pipe_enabled[1] = 1'b0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (pipe < PIPES) begin
        read_expect(pipe_reg(REG_PIPE_CTRL, pipe), 32'h0, "PIPE_CTRL after a control reset");
        read_expect(pipe_reg(REG_PIPE_HEAD, pipe), 32'h0, "PIPE_HEAD after a control reset");
        read_expect(pipe_reg(REG_SCORE_SCALE, pipe), 32'h0, "SCORE_SCALE after a control reset");
      end else begin
        missing_pipe_reads(pipe, "register of the missing pipe after a control reset");
      end
    end
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a control reset");
    read_expect(REG_BIAS_STAGE, 32'h0, "BIAS_STAGE0 after a control reset");
    check(irq === 1'b0, "irq after a control reset");
    wait_tokens_sent(7);
    wait_done(2, 1);
    if (PIPES > 1) wait_done(7, 1);
    wait_cycles(800);
    read_expect(pipe_reg(REG_PIPE_STATUS, 0), 32'h1, "PIPE_STATUS0 after the window finished");

    step = "write in the first cycle after a control reset";
    control_reset();
    ctl_wait();
    ctl_wait();
    axi_transfer(1'b1, 1'b0, 1'b1, REG_IRQ_ENABLE, 32'h11, 4'hF, 12'h0, write_resp, read_resp, data, edges);
    check(write_resp == RESP_OKAY, "write in the first cycle after a control reset");
    check(edges == 1, $sformatf("write presented at the third edge after a control reset was taken after %0d edges", edges));
    read_expect(REG_IRQ_ENABLE, 32'h11, "IRQ_ENABLE written in the first cycle");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reset_stage_shadow();

    step = "core registers during a long core reset";
    use_heads(2, 7);
    reg_write(pipe_reg(REG_SCORE_SCALE, last), 32'h1357);
    fork
      core_reset(64);
      begin
        wait_cycles(6);
        read_expect(REG_STATUS, 32'h0, "STATUS during a core reset");
        read_resp_expect(REG_ERROR, RESP_SLVERR, "ERROR during a core reset");
        read_resp_expect(pipe_reg(REG_PIPE_STATUS, last), RESP_SLVERR, "PIPE_STATUS during a core reset");
        read_resp_expect(pipe_reg(REG_SCORE_SCALE, last), RESP_SLVERR, "SCORE_SCALE during a core reset");
        write_expect(pipe_reg(REG_SCORE_SCALE, last), 32'h2468, RESP_SLVERR, "SCORE_SCALE during a core reset");
        commit_row(last, 5, RESP_SLVERR, "commit during a core reset");
        write_expect(REG_ERROR, 32'hFF, RESP_SLVERR, "ERROR during a core reset");
      end
    join
    wait_core_ready();
    read_expect(pipe_reg(REG_SCORE_SCALE, last), 32'h1357, "SCORE_SCALE after a refused write in reset");

    step = "commit against a core reset";
    commit_core_reset_sweep(last, table_last);
    step = "commit against a control reset";
    commit_control_reset_sweep(last, table_last);
    step = "clear against a core reset";
    use_heads(2, 7);
    set_ctrl(0, CTRL_ENABLE);
    clear_reset_sweep();
    set_ctrl(0, 32'h0);

    step = "both resets in mid-traffic";
    use_heads(2, 7);
    set_ctrl(0, CTRL_ENABLE);
    if (PIPES > 1) set_ctrl(1, CTRL_ENABLE);
    push_window(2, 0, 1 % count, ORDER_INTERLEAVED);
    push_window(7, 0, 2 % count, ORDER_INTERLEAVED);
    wait_cycles(300);
    both_resets();
    wait_tokens_sent(2);
    wait_tokens_sent(7);
    reset_stage_shadow();
    pipe_enabled[0] = 1'b0;
    pipe_enabled[1] = 1'b0;
    pipe_nan[0] = 1'b0;
    pipe_nan[1] = 1'b0;
    wait_core_ready();
    read_expect(REG_ERROR, 32'h0, "ERROR after both resets");
    use_heads(2, 7);
    window = window_with_table(0, table_0, 5);
    configure(0, 0, window);
    set_ctrl(0, CTRL_ENABLE);
    expect_window(2, 0, window);
    push_window(2, 0, window, ORDER_KV_FIRST);
    if (window_nan[0][window]) pipe_nan[0] = 1'b1;
    if (PIPES > 1) begin
      window = window_with_table(0, table_1, 6);
      configure(1, 0, window);
      set_ctrl(1, CTRL_ENABLE);
      expect_window(7, 0, window);
      push_window(7, 0, window, ORDER_INTERLEAVED);
      if (window_nan[0][window]) pipe_nan[1] = 1'b1;
    end
    wait_done(2, 2);
    if (PIPES > 1) wait_done(7, 2);
    wait_cycles(16);
    check(pipe_table[0] == table_0 && (PIPES == 1 || pipe_table[1] == table_1), "a table was reloaded, so the reset check on it is void");
    check_clean_errors("after the resets");
  endtask

  // SUSTAINED WORKLOAD

  task automatic feed_other_heads(input int slot);
    int round;
    int next;
    int wait_count;
    round = 0;
    next = 0;
    while (workload_running) begin
      for (int head = 0; head < 8; head++) begin
        if (foreign_heads[head]) begin
          push_window(head, slot, next % int'(case_windows[slot]), ORDER_INTERLEAVED);
          next = next + 1;
        end
      end
      round = round + 1;
      wait_count = 0;
      while (workload_running && wait_count < 16000) begin
        @(negedge clk);
        wait_count = wait_count + 1;
      end
    end
  endtask

  task automatic test_workload();
    int count;
    int worst;
    int interval;
    int samples;
    step = "workload";
    load_case(0, "workload", 1'b1);
    load_case(1, "other", 1'b0);
    count = int'(case_windows[0]);
    use_heads(2, 5);
    idle_noise = 1'b0;
    token_idle_percent = 0;
    result_noise_percent = 9;
    workload_running = 1'b1;
    fork
      begin
        fork
          run_pipe(0, 0, 0, (count + 1) / 2, 2, ORDER_INTERLEAVED);
          if (PIPES > 1) run_pipe(1, 0, 1, count / 2, 2, ORDER_BLOCKS);
        join
        workload_running = 1'b0;
      end
      feed_other_heads(1);
    join
    for (int head = 0; head < 8; head++) wait_tokens_sent(head);
    worst = 0;
    samples = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int k = 2; k < windows_seen[pipe_head[pipe]] && k < MAX_SEEN; k++) begin
        interval = first_edge[pipe_head[pipe]][k] - first_edge[pipe_head[pipe]][k - 1];
        $display("head %0d window %0d started %0d cycles after the one before", pipe_head[pipe], k, interval);
        if (interval > worst) worst = interval;
        samples = samples + 1;
      end
    end
    check(samples > 0, "the workload gives no steady-state interval");
    $display("steady state from %0d to %0d ns", int'(real'(first_edge[pipe_head[0]][1]) * period_ns),
             int'(real'(first_edge[pipe_head[0]][windows_seen[pipe_head[0]] - 1]) * period_ns));
    $display("FIGURE window_cycles %0d", worst);
    wait_cycles(16);
    check_clean_errors("after the workload");
  endtask

  task automatic run_test(input string name);
    case (name)
      "directed": test_directed();
      "random":   test_random();
      "regs":     test_regs();
      "bringup":  test_bringup();
      "layer":    test_layer();
      "seqerr":   test_seqerr();
      "overrun":  test_overrun();
      "resets":   test_resets();
      "workload": test_workload();
      default:    fail({"unknown test ", name});
    endcase
  endtask

  // MAIN
  string test_name;
  int    watchdog_cycles;

  task automatic finish_run();
    $display("windows checked %0d, token beats passed %0d, foreign result beats passed %0d, cycles %0d",
             windows_checked, tokens_passed, foreign_results_passed, cycle);
    if (data_errors > 0) $display("result beats with wrong data: %0d", data_errors);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin : main
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    watchdog_cycles = (test_name == "workload") ? 400000 : 250000;
    start_bench();
    run_test(test_name);
    final_check();
    finish_run();
  end

  initial begin : watchdog
    #1;
    #(period_ns * real'(watchdog_cycles));
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
