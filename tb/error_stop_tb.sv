`timescale 1ns/1ps

module error_stop_tb;

  import attn_bench_pkg::*;

  localparam logic [11:0] REG_ERROR_STOP = 12'h080;
  localparam int NO_START = -1000000;
  localparam int FOREIGN_HEAD = 0;
  localparam int CASE_WINDOWS = 3;

  // CLOCKS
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

  localparam logic [31:0] STOP_BITS = (32'h1 << PIPES) - 1;   // ERROR_STOP bits that exist

  // BENCH STATE
  int          error_count;
  string       step;
  int unsigned cycle;                           // rising clk edges so far
  int          pipe_head [0:1];
  bit          monitor_on;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) $display("BENCH FAIL cycle %0d (%s): %s", cycle, step, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  // CASE DATA
  // Every array holds a marker first (all ones), so that a missing file shows.
  logic [15:0]  case_count [0:0];
  logic [15:0]  case_scale [0:CASE_WINDOWS-1];
  logic [239:0] case_bias [0:44];
  logic [255:0] case_tokens [0:CASE_WINDOWS*384-1];
  logic [255:0] case_results [0:CASE_WINDOWS*256-1];

  task automatic load_case();
    case_count[0] = '1;
    for (int w = 0; w < CASE_WINDOWS; w++) case_scale[w] = '1;
    for (int row = 0; row < 45; row++) case_bias[row] = '1;
    for (int line = 0; line < CASE_WINDOWS * 384; line++) case_tokens[line] = '1;
    for (int line = 0; line < CASE_WINDOWS * 256; line++) case_results[line] = '1;
    $readmemh("tests/cases/errors/windows.hex", case_count);
    $readmemh("tests/cases/errors/scale.hex", case_scale);
    $readmemh("tests/cases/errors/bias.hex", case_bias);
    $readmemh("tests/cases/errors/tokens.hex", case_tokens);
    $readmemh("tests/cases/errors/results.hex", case_results);
    check(case_count[0] == 16'(CASE_WINDOWS), "case errors: window count is not 3");
    check(case_bias[44] !== '1, "case errors: bias rows missing");
    for (int w = 0; w < CASE_WINDOWS; w++) begin
      check(case_scale[w] == case_scale[0], "case errors: windows differ in scale");
      check(case_tokens[384 * w + 383] !== '1, "case errors: tokens missing");
      check(case_results[256 * w + 255] !== '1, "case errors: results missing");
      for (int line = 0; line < 384; line++) check(!has_nan(case_tokens[384 * w + line]), "case errors: NaN in a window");
    end
  endtask

  // TOKEN DRIVER
  // Beats are scheduled at absolute edges in rising order. A beat for edge n is presented after edge n-1.
  token_beat_t beat_queue [$];
  int          beat_edge [$];

  always @(negedge clk) begin : token_driver
    token_beat_t beat;
    beat = '0;
    while (beat_queue.size() > 0 && beat_edge[0] <= int'(cycle)) begin
      fail("bench: a token beat missed its edge");
      void'(beat_queue.pop_front());
      void'(beat_edge.pop_front());
    end
    if (beat_queue.size() > 0 && beat_edge[0] == int'(cycle) + 1) begin
      beat = beat_queue.pop_front();
      void'(beat_edge.pop_front());
    end
    tok_in_valid = beat.valid;
    tok_in_head = beat.head;
    tok_in_kind = beat.kind;
    tok_in_index = beat.index;
    tok_in_data = beat.data;
  end

  function automatic int last_scheduled();
    return (beat_edge.size() > 0) ? beat_edge[beat_edge.size() - 1] : int'(cycle) + 1;
  endfunction

  function automatic void schedule(input token_beat_t beat, input int at_edge);
    if (at_edge <= last_scheduled() && beat_edge.size() > 0) fail("bench: token beats scheduled out of order");
    beat_queue.push_back(beat);
    beat_edge.push_back(at_edge);
  endfunction

  function automatic token_beat_t case_beat(input int head, input int window, input int kind, input int index, input bit nan);
    token_beat_t beat;
    beat.valid = 1'b1;
    beat.head = 3'(head);
    beat.kind = 2'(kind);
    beat.index = 7'(index);
    beat.data = case_tokens[384 * window + 128 * kind + index];
    if (nan) beat.data[8*9 +: 8] = 8'h7F;
    return beat;
  endfunction

  // A whole window in blocks (Q0-127, K0-127, V0-127), its last beat at last_edge.
  function automatic void send_window(input int head, input int window, input int last_edge, input int nan_position = -1);
    for (int position = 0; position < 384; position++) begin
      schedule(case_beat(head, window, position / 128, position % 128, position == nan_position), last_edge - 383 + position);
    end
  endfunction

  function automatic int send_window_soon(input int head, input int window, input int nan_position = -1);
    int last_edge;
    last_edge = last_scheduled() + 4 + 383;
    if (last_edge < int'(cycle) + 390) last_edge = int'(cycle) + 390;
    send_window(head, window, last_edge, nan_position);
    return last_edge;
  endfunction

  task automatic wait_edge(input int at_edge);
    while (int'(cycle) < at_edge) @(negedge clk);
  endtask

  task automatic wait_beats_sent();
    while (beat_queue.size() > 0) @(negedge clk);
    @(negedge clk);
  endtask

  // RESULT MONITOR
  // Starts are counted at the ports: a window has started when its beat of query 0, half 0 leaves.
  int  expect_queue [0:7][$];                   // case window of each start to come, checked beat by beat
  int  current_window [0:7];                    // -1 when the open window is not checked
  int  result_position [0:7];
  int  starts [0:7];
  int  start_edge [0:7];
  int  windows_done [0:7];
  int  windows_checked;
  int  data_errors;
  bit  drop_ok [0:7];
  bit  result_bus_full;
  int  bvalid_edge;                             // edge at which s_axi_bvalid last rose
  bit  bvalid_before;

  always @(negedge clk) begin : result_driver
    res_in_valid = 1'b0;
    res_in_head = 3'(FOREIGN_HEAD);
    res_in_index = 7'($urandom_range(127));
    res_in_half = 1'($urandom_range(1));
    res_in_data = {8{$urandom}};
    if (result_bus_full) res_in_valid = 1'b1;
  end

  function automatic void take_result(input int head, input int index, input int half, input logic [255:0] data);
    int position;
    logic [255:0] expected;
    position = 2 * index + half;
    if (position == 0) begin
      if (result_position[head] != 0 && !drop_ok[head])
        fail($sformatf("head %0d: a window started after %0d of its 256 beats", head, result_position[head]));
      starts[head] = starts[head] + 1;
      start_edge[head] = int'(cycle) - 1;
      current_window[head] = (expect_queue[head].size() > 0) ? expect_queue[head].pop_front() : -1;
      result_position[head] = 0;
    end else if (position != result_position[head] && !drop_ok[head]) begin
      fail($sformatf("head %0d: expected query %0d half %0d, got query %0d half %0d",
                     head, result_position[head] / 2, result_position[head] % 2, index, half));
    end
    if (current_window[head] >= 0) begin
      expected = case_results[256 * current_window[head] + position];
      if (data !== expected) begin
        data_errors = data_errors + 1;
        if (data_errors <= 8) fail($sformatf("head %0d window %0d beat %0d: got %h, expected %h", head, current_window[head], position, data, expected));
        else error_count = error_count + 1;
      end
    end
    result_position[head] = position + 1;
    if (result_position[head] == 256) begin
      windows_done[head] = windows_done[head] + 1;
      if (current_window[head] >= 0) windows_checked = windows_checked + 1;
      result_position[head] = 0;
      current_window[head] = -1;
    end
  endfunction

  always @(posedge clk) begin : monitor
    int head;
    cycle = cycle + 1;
    if (s_axi_bvalid === 1'b1 && !bvalid_before) bvalid_edge = int'(cycle) - 1;
    bvalid_before = (s_axi_bvalid === 1'b1);
    if (monitor_on) begin
      if (res_out_valid !== 1'b0 && res_out_valid !== 1'b1) fail("res_out_valid unknown");
      else if (res_out_valid) begin
        head = int'(res_out_head);
        if (head == pipe_head[0] || (PIPES > 1 && head == pipe_head[1])) take_result(head, int'(res_out_index), int'(res_out_half), res_out_data);
        else if (head != FOREIGN_HEAD) fail($sformatf("result beat of head %0d, which no pipe serves", head));
      end
    end
  end

  task automatic forget_results();
    for (int head = 0; head < 8; head++) begin
      expect_queue[head].delete();
      current_window[head] = -1;
      result_position[head] = 0;
    end
  endtask

  // First start of head after count_before starts, or NO_START once until_edge has passed.
  task automatic wait_start(input int head, input int count_before, input int until_edge, output int edge_seen);
    while (starts[head] == count_before && int'(cycle) < until_edge) @(negedge clk);
    edge_seen = (starts[head] > count_before) ? start_edge[head] : NO_START;
    if (starts[head] > count_before + 1) fail($sformatf("head %0d: %0d windows started where one was expected", head, starts[head] - count_before));
  endtask

  // AXI4-LITE MASTER
  // Every transfer is presented half a clk period before a ctl_clk rising edge, which is its first edge.
  int accept_edge;                              // edge at which both write channels had been taken

  task automatic ctl_wait();
    @(negedge clk);
    while (ctl_clk !== 1'b0) @(negedge clk);
  endtask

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
    write_resp = RESP_ABORTED;
    read_resp = RESP_ABORTED;
    read_data = 32'h0;
    edges = 0;
    if (!now) ctl_wait();
    if (ctl_clk !== 1'b0) fail("bench: transfer presented in the wrong clk cycle");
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
    while (!(b_done && r_done) && ctl_rst_n) begin
      if (aw_done && w_done && !b_done) s_axi_bready = 1'b1;
      if (ar_done && !r_done) s_axi_rready = 1'b1;
      #(period_ns / 4.0);
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      b_fire = s_axi_bready && s_axi_bvalid === 1'b1;
      r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
      b_code = s_axi_bresp;
      r_code = s_axi_rresp;
      r_value = s_axi_rdata;
      if (do_write && !(aw_done && w_done) && (aw_done || aw_fire) && (w_done || w_fire)) accept_edge = int'(cycle) + 1;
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
      end
      if (r_fire) begin
        r_done = 1'b1;
        s_axi_rready = 1'b0;
        read_resp = int'(r_code);
        read_data = r_value;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  function automatic string resp_name(input int resp);
    return (resp == RESP_OKAY) ? "OKAY" : (resp == RESP_SLVERR) ? "SLVERR" : (resp == RESP_ABORTED) ? "no response" : $sformatf("%0d", resp);
  endfunction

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

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected, input string what,
                              input logic [3:0] strobe = 4'hF);
    int resp;
    axi_write(address, data, resp, strobe);
    if (resp != expected) fail($sformatf("%s: write of %h to %h (strobe %b) answered %s, expected %s", what, data, address, strobe, resp_name(resp), resp_name(expected)));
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

  // A write whose first edge is at_edge, which must be a ctl_clk rising edge. Returns the edge at which
  // s_axi_bvalid rose for it.
  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input int at_edge, output int response_edge);
    int resp;
    if (int'(cycle) >= at_edge) fail("bench: a timed write was set too late");
    while (int'(cycle) < at_edge - 1) @(negedge clk);
    if (ctl_clk !== 1'b0) fail("bench: a timed write is not on a ctl_clk edge");
    bvalid_edge = -1;
    axi_write(address, data, resp, 4'hF, 1'b1);
    if (resp != RESP_OKAY) fail($sformatf("timed write of %h to %h answered %s", data, address, resp_name(resp)));
    response_edge = bvalid_edge;
  endtask

  // Next ctl_clk rising edge at or after the given edge.
  function automatic int ctl_edge_from(input int at_edge);
    int parity;
    parity = (ctl_clk === 1'b0) ? (int'(cycle) + 1) % 2 : int'(cycle) % 2;
    return (at_edge % 2 == parity) ? at_edge : at_edge + 1;
  endfunction

  // RESETS
  // The core leaves reset at the third rising edge at or after the release, as STATUS shows.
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

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    beat_queue.delete();
    beat_edge.delete();
    repeat (cycles) @(negedge clk);
    forget_results();
    rst_n = 1'b1;
  endtask

  task automatic fresh_core();
    core_reset();
    wait_core_ready();
  endtask

  task automatic control_reset();
    ctl_wait();
    ctl_rst_n = 1'b0;
    repeat (CONTROL_RESET_CYCLES) ctl_wait();
    ctl_rst_n = 1'b1;
  endtask

  // PIPE SET-UP
  task automatic set_ctrl(input int pipe, input logic [31:0] value);
    reg_write(pipe_reg(REG_PIPE_CTRL, pipe), value);
  endtask

  task automatic set_stop(input logic [31:0] value);
    reg_write(REG_ERROR_STOP, value);
  endtask

  task automatic stage_row(input logic [239:0] row);
    for (int word = 0; word < 8; word++) reg_write(REG_BIAS_STAGE + 12'(4 * word), (word == 7) ? {16'h0, row[224 +: 16]} : row[32*word +: 32]);
  endtask

  // A control reset clears heads and scales but not the bias tables.
  task automatic restore_pipes();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      reg_write(pipe_reg(REG_PIPE_HEAD, pipe), 32'(pipe_head[pipe]));
      reg_write(pipe_reg(REG_SCORE_SCALE, pipe), 32'(case_scale[0]));
    end
  endtask

  task automatic setup_pipe(input int pipe, input int head);
    set_ctrl(pipe, 32'h0);
    reg_write(pipe_reg(REG_PIPE_HEAD, pipe), 32'(head));
    pipe_head[pipe] = head;
    reg_write(pipe_reg(REG_SCORE_SCALE, pipe), 32'(case_scale[0]));
    for (int row = 0; row < 45; row++) begin
      stage_row(case_bias[row]);
      reg_write(REG_BIAS_COMMIT, 32'(pipe * 256 + row));
    end
  endtask

  function automatic logic [31:0] error_bit(input int pipe, input int kind);
    return 32'h1 << (4 * pipe + kind);
  endfunction

  // Q0 and Q2 of a fresh window: a sequence error, and the buffer is free again.
  task automatic sequence_error(input int pipe);
    int first;
    first = last_scheduled() + 2;
    if (first < int'(cycle) + 3) first = int'(cycle) + 3;
    schedule(case_beat(pipe_head[pipe], 0, 0, 0, 1'b0), first);
    schedule(case_beat(pipe_head[pipe], 0, 0, 2, 1'b0), first + 1);
    wait_beats_sent();
    repeat (12) @(negedge clk);
  endtask

  task automatic read_status(input int pipe, output logic [31:0] status);
    reg_read(pipe_reg(REG_PIPE_STATUS, pipe), status);
  endtask

  task automatic status_expect(input int pipe, input logic [3:0] expected, input string what);
    logic [31:0] status;
    read_status(pipe, status);
    if (status !== {28'h0, expected}) fail($sformatf("%s: PIPE_STATUS%0d reads %h, expected %h", what, pipe, status, expected));
  endtask

  task automatic wait_full(input int pipe);
    logic [31:0] status;
    int tries;
    status = 32'h0;
    tries = 0;
    while (!status[STATUS_FULL] && tries < 200) begin
      read_status(pipe, status);
      tries = tries + 1;
    end
    if (!status[STATUS_FULL]) fail($sformatf("pipe %0d: no full buffer waiting", pipe));
  endtask

  // CALIBRATION
  // Window starts are not visible at the ports, so every edge below is measured against a rule of the
  // same run: a hold cleared at edge b starts a waiting full buffer at b+1, and its first result beat
  // leaves start_latency edges after b.
  int latency_ctrl;                             // presentation to s_axi_bvalid, PIPE_CTRL write
  int latency_stop;                             // the same, ERROR_STOP write
  int clear_latency [0:1];                      // presentation to the edge at which the core takes a clear
  int start_latency [0:1];                      // release edge to the first result beat
  int fill_latency [0:1];                       // last beat of a window to its first result beat, nothing in the way
  bit calibrated;

  task automatic calibrate(input int pipe);
    int head;
    int last;
    int write_edge;
    int response_edge;
    int take_edge;
    int seen;
    int count;
    head = pipe_head[pipe];

    fresh_core();
    set_stop(32'h0);
    set_ctrl(pipe, CTRL_ENABLE);
    count = starts[head];
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    wait_start(head, count, last + 600, seen);
    check(seen != NO_START, "calibration: a full window with nothing in its way did not start");
    fill_latency[pipe] = seen - last;

    fresh_core();
    set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    wait_edge(last + 40);
    status_expect(pipe, 4'b0101, "held pipe with a full buffer");
    count = starts[head];
    write_edge = ctl_edge_from(int'(cycle) + 8);
    write_at(pipe_reg(REG_PIPE_CTRL, pipe), CTRL_ENABLE, write_edge, response_edge);
    latency_ctrl = response_edge - write_edge;
    wait_start(head, count, response_edge + 600, seen);
    check(seen != NO_START, "calibration: clearing hold did not start the full buffer");
    start_latency[pipe] = seen - response_edge;
    write_edge = ctl_edge_from(int'(cycle) + 8);
    write_at(REG_ERROR_STOP, 32'h0, write_edge, response_edge);
    latency_stop = response_edge - write_edge;

    fresh_core();
    set_stop(32'h1 << pipe);
    set_ctrl(pipe, CTRL_ENABLE);
    sequence_error(pipe);
    count = starts[head];
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    wait_edge(last + start_latency[pipe] + fill_latency[pipe] + 40);
    check(starts[head] == count, "calibration: a pipe with its stop bit and a sequence error started a window");
    status_expect(pipe, 4'b0101, "stopped pipe with a full buffer");
    write_edge = ctl_edge_from(int'(cycle) + 8);
    write_at(REG_ERROR, error_bit(pipe, ERR_SEQUENCE), write_edge, response_edge);
    wait_start(head, count, response_edge + 600, seen);
    check(seen != NO_START, "calibration: clearing the last error bit did not start the full buffer");
    take_edge = seen - start_latency[pipe];
    clear_latency[pipe] = take_edge - write_edge;
    check(take_edge > accept_edge && take_edge < response_edge,
          $sformatf("clear taken at edge %0d, outside its write (taken at %0d, answered at %0d)", take_edge, accept_edge, response_edge));
    set_stop(32'h0);
    $display("pipe %0d: fill to first beat %0d, release to first beat %0d, write to response %0d (PIPE_CTRL) %0d (ERROR_STOP), write to clear %0d",
             pipe, fill_latency[pipe], start_latency[pipe], latency_ctrl, latency_stop, clear_latency[pipe]);
    check(fill_latency[pipe] > 0 && start_latency[pipe] > 0 && start_latency[pipe] < 400 && fill_latency[pipe] < 500,
          "calibration: latencies out of range");
    calibrated = 1'b1;
  endtask

  // WRITES AND CLEARS AGAINST A START
  // The window's last beat is placed at offset edges from the edge at which the write takes effect.
  // ERROR_STOP and the clear of the last error bit must act exactly as hold does.
  localparam int HOLD_SET    = 0;
  localparam int STOP_SET    = 1;
  localparam int HOLD_CLEAR  = 2;
  localparam int STOP_CLEAR  = 3;
  localparam int ERROR_CLEAR = 4;
  localparam int SWEEP_POINTS = 9;

  function automatic string kind_name(input int kind);
    case (kind)
      HOLD_SET:   return "hold set";
      STOP_SET:   return "ERROR_STOP set";
      HOLD_CLEAR: return "hold cleared";
      STOP_CLEAR: return "ERROR_STOP cleared";
      default:    return "last error cleared";
    endcase
  endfunction

  task automatic sweep_point(input int pipe, input int kind, input int offset, output int relative);
    int head;
    int latency;
    int write_edge;
    int anchor;
    int last;
    int response_edge;
    int count;
    int seen;
    logic [11:0] address;
    logic [31:0] data;
    head = pipe_head[pipe];
    fresh_core();
    set_stop((kind == STOP_CLEAR || kind == ERROR_CLEAR) ? (32'h1 << pipe) : 32'h0);
    set_ctrl(pipe, (kind == HOLD_CLEAR) ? (CTRL_ENABLE | CTRL_HOLD) : CTRL_ENABLE);
    sequence_error(pipe);
    latency = (kind == HOLD_SET || kind == HOLD_CLEAR) ? latency_ctrl : (kind == ERROR_CLEAR) ? clear_latency[pipe] : latency_stop;
    write_edge = ctl_edge_from(int'(cycle) + 440);
    anchor = write_edge + latency;
    last = anchor + offset;
    send_window(head, 0, last);
    expect_queue[head].push_back(0);
    count = starts[head];
    case (kind)
      HOLD_SET:   begin address = pipe_reg(REG_PIPE_CTRL, pipe); data = CTRL_ENABLE | CTRL_HOLD; end
      STOP_SET:   begin address = REG_ERROR_STOP; data = 32'h1 << pipe; end
      HOLD_CLEAR: begin address = pipe_reg(REG_PIPE_CTRL, pipe); data = CTRL_ENABLE; end
      STOP_CLEAR: begin address = REG_ERROR_STOP; data = 32'h0; end
      default:    begin address = REG_ERROR; data = error_bit(pipe, ERR_SEQUENCE); end
    endcase
    write_at(address, data, write_edge, response_edge);
    if (kind != ERROR_CLEAR) check(response_edge == anchor, $sformatf("%s: response at %0d, expected %0d", kind_name(kind), response_edge, anchor));
    else check(response_edge > anchor, $sformatf("%s: response at %0d, before the clear was taken at %0d", kind_name(kind), response_edge, anchor));
    wait_start(head, count, ((last + fill_latency[pipe] > anchor + start_latency[pipe]) ? last + fill_latency[pipe] : anchor + start_latency[pipe]) + 80, seen);
    relative = (seen == NO_START) ? NO_START : seen - anchor;
    if (seen == NO_START) begin
      if (kind == HOLD_SET || kind == STOP_SET) begin
        write_edge = ctl_edge_from(int'(cycle) + 4);
        write_at(address, (kind == HOLD_SET) ? CTRL_ENABLE : 32'h0, write_edge, response_edge);
        wait_start(head, count, response_edge + start_latency[pipe] + 80, seen);
        check(seen == response_edge + start_latency[pipe],
              $sformatf("%s at offset %0d: the waiting buffer's first beat came at %0d after its release at %0d, expected %0d",
                        kind_name(kind), offset, seen, response_edge, response_edge + start_latency[pipe]));
      end else fail($sformatf("%s at offset %0d: the full buffer never started", kind_name(kind), offset));
    end
  endtask

  function automatic string outcome_text(input int relative);
    return (relative == NO_START) ? "-" : $sformatf("%0d", relative);
  endfunction

  task automatic write_sweeps(input int pipe);
    int bound;
    int offsets [0:SWEEP_POINTS-1];
    int outcome [0:4][0:SWEEP_POINTS-1];
    int stops;
    string line;
    bound = start_latency[pipe] - fill_latency[pipe];
    offsets = '{bound - 8, bound - 3, bound - 2, bound - 1, bound, bound + 1, bound + 2, bound + 3, bound + 8};
    for (int kind = 0; kind < 5; kind++) begin
      step = $sformatf("pipe %0d: %s against a start", pipe, kind_name(kind));
      line = "";
      for (int i = 0; i < SWEEP_POINTS; i++) begin
        sweep_point(pipe, kind, offsets[i], outcome[kind][i]);
        line = {line, $sformatf(" %0d:%s", offsets[i], outcome_text(outcome[kind][i]))};
      end
      $display("pipe %0d %s, offset:first beat%s", pipe, kind_name(kind), line);
    end
    step = $sformatf("pipe %0d: sweeps compared", pipe);
    stops = 0;
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      check(outcome[STOP_SET][i] == outcome[HOLD_SET][i],
            $sformatf("offset %0d: ERROR_STOP set gives %s, hold set %s", offsets[i], outcome_text(outcome[STOP_SET][i]), outcome_text(outcome[HOLD_SET][i])));
      check(outcome[STOP_CLEAR][i] == outcome[HOLD_CLEAR][i],
            $sformatf("offset %0d: ERROR_STOP cleared gives %s, hold cleared %s", offsets[i], outcome_text(outcome[STOP_CLEAR][i]), outcome_text(outcome[HOLD_CLEAR][i])));
      check(outcome[ERROR_CLEAR][i] == outcome[HOLD_CLEAR][i],
            $sformatf("offset %0d: last error cleared gives %s, hold cleared %s", offsets[i], outcome_text(outcome[ERROR_CLEAR][i]), outcome_text(outcome[HOLD_CLEAR][i])));
      if (outcome[STOP_SET][i] == NO_START) stops = stops + 1;
      if (i > 0 && outcome[STOP_SET][i - 1] == NO_START) check(outcome[STOP_SET][i] == NO_START, "ERROR_STOP set: a later fill started after an earlier one waited");
    end
    check(stops > 0 && stops < SWEEP_POINTS, "ERROR_STOP set: the sweep does not reach both outcomes");
    check(outcome[STOP_SET][0] == offsets[0] + fill_latency[pipe], "ERROR_STOP set after the start: the window did not start as usual");
    check(outcome[STOP_CLEAR][0] == start_latency[pipe], "ERROR_STOP cleared with a full buffer: not the start of a hold release");
    check(outcome[STOP_CLEAR][SWEEP_POINTS - 1] == offsets[SWEEP_POINTS - 1] + fill_latency[pipe], "ERROR_STOP cleared before the fill: not a usual start");
  endtask

  // ERROR EVENTS AGAINST A START AND AGAINST A CLEAR
  // The NaN beat is K0 of a second window, offset edges from the hold release (a) or from the clear (b).
  task automatic event_point(input int pipe, input bit against_clear, input int offset, output bit started, output bit nan_after);
    int head;
    int last;
    int write_edge;
    int anchor;
    int response_edge;
    int count;
    int seen;
    logic [31:0] value;
    head = pipe_head[pipe];
    fresh_core();
    set_stop(32'h1 << pipe);
    set_ctrl(pipe, against_clear ? CTRL_ENABLE : (CTRL_ENABLE | CTRL_HOLD));
    last = send_window_soon(head, 0, against_clear ? 0 : -1);
    count = starts[head];
    write_edge = ctl_edge_from(last + 60);
    anchor = write_edge + (against_clear ? clear_latency[pipe] : latency_ctrl);
    schedule(case_beat(head, 1, 0, 0, 1'b0), anchor + offset - 1);
    schedule(case_beat(head, 1, 1, 0, 1'b1), anchor + offset);
    if (against_clear) write_at(REG_ERROR, error_bit(pipe, ERR_NAN), write_edge, response_edge);
    else write_at(pipe_reg(REG_PIPE_CTRL, pipe), CTRL_ENABLE, write_edge, response_edge);
    check(starts[head] == count || start_edge[head] > anchor, "a pipe stopped by a NaN started before its clear");
    wait_start(head, count, anchor + start_latency[pipe] + 80, seen);
    started = (seen != NO_START);
    if (started) check(seen >= anchor + start_latency[pipe] && seen <= anchor + start_latency[pipe] + 3,
                       $sformatf("NaN at offset %0d: first beat at %0d, expected %0d to %0d", offset, seen, anchor + start_latency[pipe], anchor + start_latency[pipe] + 3));
    reg_read(REG_ERROR, value);
    nan_after = value[4 * pipe + ERR_NAN];
    check((value & ~error_bit(pipe, ERR_NAN)) == 32'h0, $sformatf("NaN at offset %0d: ERROR reads %h", offset, value));
    if (!started && nan_after) begin
      write_edge = ctl_edge_from(int'(cycle) + 4);
      write_at(REG_ERROR, error_bit(pipe, ERR_NAN), write_edge, response_edge);
      wait_start(head, count, write_edge + clear_latency[pipe] + start_latency[pipe] + 80, seen);
      check(seen >= write_edge + clear_latency[pipe] + start_latency[pipe] && seen <= write_edge + clear_latency[pipe] + start_latency[pipe] + 3,
            $sformatf("NaN at offset %0d: the waiting buffer did not start after the clear", offset));
    end
  endtask

  task automatic event_sweeps(input int pipe);
    int first_start;
    int held_once;
    int nan_delay_start;
    int nan_delay_clear;
    bit started;
    bit nan_after;
    string line;

    step = $sformatf("pipe %0d: NaN event against a start", pipe);
    first_start = NO_START;
    line = "";
    for (int offset = -14; offset <= 4; offset++) begin
      event_point(pipe, 1'b0, offset, started, nan_after);
      check(nan_after, $sformatf("NaN at offset %0d against a start was lost", offset));
      if (started && first_start == NO_START) first_start = offset;
      if (!started && first_start != NO_START) fail($sformatf("NaN at offset %0d stopped the start, a NaN at %0d did not", offset, first_start));
      line = {line, $sformatf(" %0d:%s", offset, started ? "S" : "-")};
    end
    $display("pipe %0d NaN against a start, offset:started%s", pipe, line);
    check(first_start != NO_START && first_start > -14, "NaN against a start: the sweep does not reach both outcomes");
    nan_delay_start = 1 - first_start;

    step = $sformatf("pipe %0d: NaN event against the clear", pipe);
    held_once = NO_START;
    line = "";
    for (int offset = -10; offset <= 6; offset++) begin
      event_point(pipe, 1'b1, offset, started, nan_after);
      line = {line, $sformatf(" %0d:%s%0d", offset, started ? "S" : "-", nan_after)};
      if (!started) begin
        check(nan_after, $sformatf("NaN at offset %0d: no start although the bit was cleared", offset));
        check(held_once == NO_START, $sformatf("NaN at offsets %0d and %0d both kept the pipe stopped", held_once, offset));
        held_once = offset;
      end else if (held_once == NO_START) begin
        check(!nan_after, $sformatf("NaN at offset %0d before the clear survived it", offset));
      end else begin
        check(nan_after, $sformatf("NaN at offset %0d after the clear was lost", offset));
      end
    end
    $display("pipe %0d NaN against its clear, offset:started,bit%s", pipe, line);
    check(held_once != NO_START, "NaN against the clear: no event met the clear");
    nan_delay_clear = -held_once;
    check(nan_delay_clear == nan_delay_start,
          $sformatf("the NaN sets its bit %0d edges after its beat against the clear, %0d against a start", nan_delay_clear, nan_delay_start));
  endtask

  // EACH ERROR BIT, EACH PIPE
  task automatic release_hold_expect(input int pipe, input bit should_start, input string what);
    int write_edge;
    int response_edge;
    int count;
    int seen;
    count = starts[pipe_head[pipe]];
    write_edge = ctl_edge_from(int'(cycle) + 4);
    write_at(pipe_reg(REG_PIPE_CTRL, pipe), CTRL_ENABLE, write_edge, response_edge);
    wait_start(pipe_head[pipe], count, response_edge + start_latency[pipe] + 80, seen);
    if (should_start) check(seen == response_edge + start_latency[pipe], $sformatf("%s: first beat at %0d, expected %0d", what, seen, response_edge + start_latency[pipe]));
    else check(seen == NO_START, $sformatf("%s: the window started", what));
  endtask

  task automatic clear_expect_start(input int pipe, input logic [31:0] bits, input string what);
    int write_edge;
    int response_edge;
    int count;
    int seen;
    count = starts[pipe_head[pipe]];
    write_edge = ctl_edge_from(int'(cycle) + 4);
    write_at(REG_ERROR, bits, write_edge, response_edge);
    wait_start(pipe_head[pipe], count, write_edge + clear_latency[pipe] + start_latency[pipe] + 80, seen);
    check(seen == write_edge + clear_latency[pipe] + start_latency[pipe],
          $sformatf("%s: first beat at %0d, expected %0d", what, seen, write_edge + clear_latency[pipe] + start_latency[pipe]));
  endtask

  task automatic stop_write_expect_start(input int pipe, input logic [31:0] value, input string what);
    int write_edge;
    int response_edge;
    int count;
    int seen;
    count = starts[pipe_head[pipe]];
    write_edge = ctl_edge_from(int'(cycle) + 4);
    write_at(REG_ERROR_STOP, value, write_edge, response_edge);
    wait_start(pipe_head[pipe], count, response_edge + start_latency[pipe] + 80, seen);
    check(seen == response_edge + start_latency[pipe], $sformatf("%s: first beat at %0d, expected %0d", what, seen, response_edge + start_latency[pipe]));
  endtask

  task automatic expect_no_start(input int pipe, input string what);
    int count;
    int seen;
    count = starts[pipe_head[pipe]];
    wait_start(pipe_head[pipe], count, int'(cycle) + 2 * start_latency[pipe] + 100, seen);
    check(seen == NO_START, $sformatf("%s: a window started", what));
  endtask

  task automatic error_kind_stops(input int pipe, input int kind);
    int head;
    int last;
    logic [3:0] status;
    head = pipe_head[pipe];
    step = $sformatf("pipe %0d: error bit %0d stops", pipe, kind);
    fresh_core();
    set_stop(32'h1 << pipe);
    set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    status = 4'b0101;
    case (kind)
      ERR_SEQUENCE: sequence_error(pipe);
      ERR_NAN: begin
        schedule(case_beat(head, 1, 0, 0, 1'b1), last + 3);
        status = 4'b1101;
      end
      default: begin
        send_window(head, 1, last + 390);
        schedule(case_beat(head, 2, 0, 0, 1'b0), last + 400);
      end
    endcase
    wait_beats_sent();
    repeat (12) @(negedge clk);
    read_expect(REG_ERROR, error_bit(pipe, kind), "the error made on purpose");
    release_hold_expect(pipe, 1'b0, "hold cleared with an error and the stop bit");
    status_expect(pipe, status, "stopped pipe, not busy");
    clear_expect_start(pipe, error_bit(pipe, kind), "last error bit cleared");
  endtask

  task automatic other_pipe(input int pipe);
    int other;
    int last;
    other = 1 - pipe;
    step = $sformatf("pipe %0d: errors and stop bits of pipe %0d", pipe, other);
    fresh_core();
    set_ctrl(other, CTRL_ENABLE);
    sequence_error(other);
    set_stop(32'h3);
    set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
    last = send_window_soon(pipe_head[pipe], 0);
    expect_queue[pipe_head[pipe]].push_back(0);
    wait_edge(last + 20);
    release_hold_expect(pipe, 1'b1, "stop bit set, errors only on the other pipe");
    set_ctrl(other, 32'h0);

    fresh_core();
    set_stop(32'h1 << other);
    set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
    sequence_error(pipe);
    last = send_window_soon(pipe_head[pipe], 0);
    expect_queue[pipe_head[pipe]].push_back(0);
    wait_edge(last + 20);
    release_hold_expect(pipe, 1'b1, "errors, stop bit only on the other pipe");
    set_stop(32'h0);
  endtask

  // With one pipe, ERROR_STOP [31:1] and ERROR [31:4] belong to no pipe, so writes to them neither stop pipe 0
  // nor end its stop.
  task automatic missing_pipe_bits();
    int last;
    step = "pipe 0: stop and error bits above the pipe count";
    fresh_core();
    set_ctrl(0, CTRL_ENABLE | CTRL_HOLD);
    sequence_error(0);
    set_stop(32'hFFFF_FFFE);
    read_expect(REG_ERROR_STOP, 32'h0, "ERROR_STOP after writing the bits above the pipe count");
    last = send_window_soon(pipe_head[0], 0);
    expect_queue[pipe_head[0]].push_back(0);
    wait_edge(last + 20);
    release_hold_expect(0, 1'b1, "errors, stop bits only above the pipe count");

    fresh_core();
    set_stop(32'h1);
    set_ctrl(0, CTRL_ENABLE | CTRL_HOLD);
    sequence_error(0);
    last = send_window_soon(pipe_head[0], 0);
    expect_queue[pipe_head[0]].push_back(0);
    wait_edge(last + 20);
    release_hold_expect(0, 1'b0, "hold cleared with an error and the stop bit");
    reg_write(REG_ERROR, 32'hFFFF_FFF0);
    read_expect(REG_ERROR, error_bit(0, ERR_SEQUENCE), "ERROR after a clear of the bits above the pipe count");
    expect_no_start(0, "bits above the pipe count cleared");
    clear_expect_start(0, error_bit(0, ERR_SEQUENCE), "last error bit cleared");
    set_stop(32'h0);
  endtask

  task automatic result_overrun_stops(input int pipe);
    int head;
    int last;
    int done_before;
    head = pipe_head[pipe];
    step = $sformatf("pipe %0d: result overrun stops", pipe);
    fresh_core();
    set_stop(32'h1 << pipe);
    set_ctrl(pipe, CTRL_ENABLE);
    drop_ok[head] = 1'b1;
    done_before = windows_done[head];
    result_bus_full = 1'b1;
    last = send_window_soon(head, 0);
    wait_edge(last + fill_latency[pipe] + 900);
    result_bus_full = 1'b0;
    read_expect(REG_ERROR, error_bit(pipe, ERR_RESULT_OVERRUN), "result beats dropped");
    last = send_window_soon(head, 1);
    wait_edge(last + 20);
    status_expect(pipe, 4'b0110, "stopped pipe while busy");
    while (windows_done[head] == done_before) @(negedge clk);
    drop_ok[head] = 1'b0;
    expect_no_start(pipe, "window after the one with the result overrun");
    status_expect(pipe, 4'b0101, "stopped pipe after its window");
    expect_queue[head].push_back(1);
    clear_expect_start(pipe, error_bit(pipe, ERR_RESULT_OVERRUN), "result overrun cleared");
  endtask

  // RESULTS, TOKENS AND THE IDLE RULE
  task automatic window_under_stop(input int pipe);
    int head;
    int last;
    int count;
    int seen;
    int done_before;
    int checked_before;
    logic [31:0] scale;
    head = pipe_head[pipe];
    step = $sformatf("pipe %0d: error during a window", pipe);
    fresh_core();
    set_stop(32'h1 << pipe);
    set_ctrl(pipe, CTRL_ENABLE);
    status_expect(pipe, 4'b0000, "enabled, stop bit without an error");
    done_before = windows_done[head];
    checked_before = windows_checked;
    count = starts[head];
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    wait_start(head, count, last + fill_latency[pipe] + 80, seen);
    check(seen == last + fill_latency[pipe], "first window under a stop bit did not start as usual");
    sequence_error(pipe);
    read_expect(REG_ERROR, error_bit(pipe, ERR_SEQUENCE), "sequence error during the window");
    status_expect(pipe, 4'b0010, "stopped and busy");
    reg_read(pipe_reg(REG_SCORE_SCALE, pipe), scale);
    write_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale ^ 32'h0000_0F0F, RESP_SLVERR, "scale write to a busy stopped pipe");
    read_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale, "scale after a refused write");
    stage_row({15{16'h7ABC}});
    write_expect(REG_BIAS_COMMIT, 32'(pipe * 256 + 44), RESP_SLVERR, "commit to a busy stopped pipe");
    last = send_window_soon(head, 1);
    expect_queue[head].push_back(1);
    wait_edge(last + 20);
    status_expect(pipe, 4'b0110, "busy with a full buffer waiting");

    step = $sformatf("pipe %0d: stopped after the window", pipe);
    while (windows_done[head] == done_before) @(negedge clk);
    check(windows_checked == checked_before + 1, "the window that had started did not leave in full");
    expect_no_start(pipe, "full buffer behind a stopped pipe");
    status_expect(pipe, 4'b0101, "stopped, not busy");
    write_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale ^ 32'h0000_0F0F, RESP_OKAY, "scale write to a stopped pipe");
    read_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale ^ 32'h0000_0F0F, "scale written while stopped");
    write_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale, RESP_OKAY, "scale restored while stopped");
    write_expect(REG_BIAS_COMMIT, 32'(pipe * 256 + 44), RESP_OKAY, "commit to a stopped pipe");
    stage_row(case_bias[44]);
    write_expect(REG_BIAS_COMMIT, 32'(pipe * 256 + 44), RESP_OKAY, "commit to a stopped pipe");

    step = $sformatf("pipe %0d: tokens of a stopped pipe", pipe);
    last = send_window_soon(head, 2);
    expect_queue[head].push_back(2);
    wait_edge(last + 20);
    read_expect(REG_ERROR, error_bit(pipe, ERR_SEQUENCE), "second buffer filled while stopped");
    status_expect(pipe, 4'b0101, "stopped with both buffers full");
    schedule(case_beat(head, 0, 0, 0, 1'b0), int'(cycle) + 4);
    wait_beats_sent();
    repeat (12) @(negedge clk);
    read_expect(REG_ERROR, error_bit(pipe, ERR_SEQUENCE) | error_bit(pipe, ERR_TOKEN_OVERRUN), "third window while stopped");
    reg_write(REG_ERROR, error_bit(pipe, ERR_SEQUENCE));
    expect_no_start(pipe, "one of two error bits cleared");
    clear_expect_start(pipe, error_bit(pipe, ERR_TOKEN_OVERRUN), "last error bit cleared");
    while (windows_done[head] < done_before + 3) @(negedge clk);
    check(windows_checked == checked_before + 3, "windows filled while stopped did not leave in full");
    read_expect(REG_ERROR, 32'h0, "after the windows");

    step = $sformatf("pipe %0d: idle rule", pipe);
    set_stop(32'h0);
    sequence_error(pipe);
    status_expect(pipe, 4'b0000, "error without the stop bit");
    write_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale, RESP_SLVERR, "scale write to a pipe that can start");
    set_stop(32'h1 << pipe);
    status_expect(pipe, 4'b0001, "stop bit set on an error");
    write_expect(pipe_reg(REG_SCORE_SCALE, pipe), scale, RESP_OKAY, "scale write to a stopped pipe");
    reg_write(REG_ERROR, error_bit(pipe, ERR_SEQUENCE));
    status_expect(pipe, 4'b0000, "error cleared");
    set_stop(32'h0);
  endtask

  // HOLD, DISABLE AND STOP TOGETHER
  task automatic hold_and_stop(input int pipe, input int order);
    int last;
    step = $sformatf("pipe %0d: hold and stop, order %0d", pipe, order);
    fresh_core();
    set_ctrl(pipe, CTRL_ENABLE);
    if (order % 2 == 0) begin
      set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
      set_stop(32'h1 << pipe);
      sequence_error(pipe);
    end else begin
      set_stop(32'h1 << pipe);
      sequence_error(pipe);
      set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
    end
    last = send_window_soon(pipe_head[pipe], 0);
    expect_queue[pipe_head[pipe]].push_back(0);
    wait_edge(last + 20);
    expect_no_start(pipe, "held and stopped");
    case (order)
      0: begin
        release_hold_expect(pipe, 1'b0, "hold cleared, still stopped");
        stop_write_expect_start(pipe, 32'h0, "ERROR_STOP cleared last");
      end
      1: begin
        set_stop(32'h0);
        expect_no_start(pipe, "stop ended, still held");
        release_hold_expect(pipe, 1'b1, "hold cleared last");
      end
      2: begin
        reg_write(REG_ERROR, error_bit(pipe, ERR_SEQUENCE));
        expect_no_start(pipe, "error cleared, still held");
        release_hold_expect(pipe, 1'b1, "hold cleared last");
      end
      default: begin
        release_hold_expect(pipe, 1'b0, "hold cleared, still stopped");
        clear_expect_start(pipe, error_bit(pipe, ERR_SEQUENCE), "error cleared last");
      end
    endcase
    set_stop(32'h0);
  endtask

  task automatic all_three(input int pipe, input int order);
    int last;
    int count;
    int seen;
    int release_order [0:2];
    bit enabled;
    bit held;
    step = $sformatf("pipe %0d: hold, disable and stop, order %0d", pipe, order);
    case (order)
      0: release_order = '{0, 1, 2};
      1: release_order = '{0, 2, 1};
      2: release_order = '{1, 0, 2};
      3: release_order = '{1, 2, 0};
      4: release_order = '{2, 0, 1};
      default: release_order = '{2, 1, 0};
    endcase
    fresh_core();
    set_ctrl(pipe, CTRL_ENABLE);
    for (int k = 0; k < 3; k++) begin
      case (release_order[2 - k])
        0: set_ctrl(pipe, CTRL_ENABLE | CTRL_HOLD);
        1: set_stop(32'h1 << pipe);
        default: sequence_error(pipe);
      endcase
    end
    last = send_window_soon(pipe_head[pipe], 0);
    wait_edge(last + 20);
    set_ctrl(pipe, CTRL_HOLD);
    status_expect(pipe, 4'b0001, "held, disabled and stopped");
    enabled = 1'b0;
    held = 1'b1;
    for (int k = 0; k < 3; k++) begin
      case (release_order[k])
        0: held = 1'b0;
        1: enabled = 1'b1;
        default: set_stop(32'h0);
      endcase
      if (release_order[k] != 2) set_ctrl(pipe, {30'h0, held, enabled});
      expect_no_start(pipe, $sformatf("release %0d of 3 after a disable", k + 1));
    end
    count = starts[pipe_head[pipe]];
    last = send_window_soon(pipe_head[pipe], 0);
    expect_queue[pipe_head[pipe]].push_back(0);
    wait_start(pipe_head[pipe], count, last + fill_latency[pipe] + 80, seen);
    check(seen == last + fill_latency[pipe], "a new window after the releases did not start as usual");
  endtask

  // RESETS DURING A STOP
  task automatic core_reset_during_stop(input int pipe);
    int head;
    int last;
    int count;
    int seen;
    int write_resp;
    int read_resp;
    int edges;
    logic [31:0] data;
    head = pipe_head[pipe];
    step = $sformatf("pipe %0d: core reset during a stop", pipe);
    fresh_core();
    set_stop(32'h1 << pipe);
    set_ctrl(pipe, CTRL_ENABLE);
    sequence_error(pipe);
    last = send_window_soon(head, 0);
    send_window(head, 1, last + 390);
    schedule(case_beat(head, 2, 0, 0, 1'b0), last + 400);
    schedule(case_beat(head, 2, 0, 1, 1'b0), last + 401);
    wait_beats_sent();
    expect_no_start(pipe, "stopped before the core reset");

    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    reg_write(REG_ERROR_STOP, 32'h3);
    read_expect(REG_ERROR_STOP, 32'h3 & STOP_BITS, "ERROR_STOP written during a core reset");
    reg_write(REG_ERROR_STOP, 32'h1 << pipe);
    ctl_wait();
    forget_results();
    rst_n = 1'b1;
    axi_transfer(1'b1, 1'b1, 1'b1, REG_ERROR_STOP, 32'h1 << pipe, 4'hF, REG_ERROR_STOP, write_resp, read_resp, data, edges);
    check(write_resp == RESP_OKAY && read_resp == RESP_OKAY && data == (32'h1 << pipe) && edges == 1,
          $sformatf("ERROR_STOP at the release of the core reset: %s, %s, %h after %0d edges", resp_name(write_resp), resp_name(read_resp), data, edges));
    axi_transfer(1'b1, 1'b1, 1'b1, REG_ERROR_STOP, 32'h1 << pipe, 4'hF, REG_ERROR_STOP, write_resp, read_resp, data, edges);
    check(write_resp == RESP_OKAY && read_resp == RESP_OKAY && data == (32'h1 << pipe),
          "ERROR_STOP in the first cycle out of the core reset");
    wait_core_ready();
    read_expect(REG_ERROR, 32'h0, "ERROR after a core reset");
    read_expect(REG_ERROR_STOP, 32'h1 << pipe, "ERROR_STOP kept by a core reset");
    status_expect(pipe, 4'b0000, "after the core reset");
    expect_no_start(pipe, "buffers after the core reset");

    count = starts[head];
    last = last_scheduled() + 4;
    for (int index = 1; index < 128; index++) schedule(case_beat(head, 0, 1, index, 1'b0), last + index);
    for (int index = 0; index < 128; index++) schedule(case_beat(head, 0, 2, index, 1'b0), last + 128 + index);
    wait_beats_sent();
    expect_no_start(pipe, "the rest of a window after the core reset");
    read_expect(REG_ERROR, 32'h0, "beats without Q0 after the core reset");
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    wait_start(head, count, last + fill_latency[pipe] + 80, seen);
    check(seen == last + fill_latency[pipe], "a full window after the core reset did not start as usual");

    step = $sformatf("pipe %0d: stopped again after the core reset", pipe);
    fresh_core();
    read_expect(REG_ERROR_STOP, 32'h1 << pipe, "ERROR_STOP kept by a second core reset");
    sequence_error(pipe);
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    wait_edge(last + 20);
    expect_no_start(pipe, "error after the core reset");
    clear_expect_start(pipe, error_bit(pipe, ERR_SEQUENCE), "error cleared after the core reset");
    set_stop(32'h0);
  endtask

  task automatic control_reset_during_stop(input int pipe);
    int head;
    int last;
    int count;
    int seen;
    int write_resp;
    int read_resp;
    int edges;
    logic [31:0] data;
    head = pipe_head[pipe];
    step = $sformatf("pipe %0d: control reset during a stop", pipe);
    fresh_core();
    set_stop(32'h1 << pipe);
    set_ctrl(pipe, CTRL_ENABLE);
    sequence_error(pipe);
    last = send_window_soon(head, 0);
    wait_edge(last + 20);
    expect_no_start(pipe, "stopped before the control reset");

    control_reset();
    axi_transfer(1'b0, 1'b1, 1'b1, 12'h0, 32'h0, 4'h0, REG_ERROR_STOP, write_resp, read_resp, data, edges);
    check(read_resp == RESP_OKAY && data === 32'h0 && edges == 3,
          $sformatf("ERROR_STOP read at the release of the control reset: %s, %h, taken at edge %0d", resp_name(read_resp), data, edges));
    read_expect(pipe_reg(REG_PIPE_CTRL, pipe), 32'h0, "PIPE_CTRL after a control reset");
    read_expect(REG_ERROR, error_bit(pipe, ERR_SEQUENCE), "ERROR kept by a control reset");
    status_expect(pipe, 4'b0001, "disabled by the control reset");
    expect_no_start(pipe, "full buffer after a control reset");

    restore_pipes();
    set_ctrl(pipe, CTRL_ENABLE);
    expect_no_start(pipe, "enabled again after a control reset");
    count = starts[head];
    last = send_window_soon(head, 0);
    expect_queue[head].push_back(0);
    wait_start(head, count, last + fill_latency[pipe] + 80, seen);
    check(seen == last + fill_latency[pipe], "errors without the stop bit held a window after the control reset");

    step = $sformatf("pipe %0d: write in the first cycle after a control reset", pipe);
    fresh_core();
    control_reset();
    ctl_wait();
    ctl_wait();
    axi_transfer(1'b1, 1'b0, 1'b1, REG_ERROR_STOP, 32'h1 << pipe, 4'hF, 12'h0, write_resp, read_resp, data, edges);
    check(write_resp == RESP_OKAY && edges == 1,
          $sformatf("ERROR_STOP write at the first edge after a control reset: %s after %0d edges", resp_name(write_resp), edges));
    read_expect(REG_ERROR_STOP, 32'h1 << pipe, "ERROR_STOP written in the first cycle");
    restore_pipes();
    set_stop(32'h0);
  endtask

  // REGISTER RULES
  localparam int SNAPSHOT_SIZE = 13;

  function automatic logic [11:0] snapshot_address(input int k);
    if (k == 0) return REG_IRQ_ENABLE;
    if (k < 9) return REG_BIAS_STAGE + 12'(4 * (k - 1));
    return pipe_reg((k % 2 == 1) ? REG_PIPE_HEAD : REG_SCORE_SCALE, (k - 9) / 2);
  endfunction

  function automatic bit snapshot_exists(input int k);
    return k < 9 || (k - 9) / 2 < PIPES;
  endfunction

  logic [31:0] snapshot [0:SNAPSHOT_SIZE-1];

  task automatic compare_snapshot(input string what);
    logic [31:0] value;
    for (int k = 0; k < SNAPSHOT_SIZE; k++) begin
      if (snapshot_exists(k)) begin
        reg_read(snapshot_address(k), value);
        if (value !== snapshot[k]) fail($sformatf("%s: register %h reads %h, was %h", what, snapshot_address(k), value, snapshot[k]));
      end
    end
  endtask

  task automatic test_regs();
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] patterns [0:7];
    logic [11:0] neighbours [0:13];
    int write_resp;
    int read_resp;
    int edges;
    int resp;
    mask = STOP_BITS;

    step = "reset value and bits";
    read_expect(REG_ERROR_STOP, 32'h0, "ERROR_STOP after reset");
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFFC, 32'hAAAA_AAAA, 32'h5555_5555};
    for (int k = 0; k < 8; k++) begin
      reg_write(REG_ERROR_STOP, patterns[k]);
      read_expect(REG_ERROR_STOP, patterns[k] & mask, $sformatf("ERROR_STOP after writing %h", patterns[k]));
    end

    step = "strobes";
    for (int strobe = 0; strobe < 15; strobe++) begin
      reg_write(REG_ERROR_STOP, mask);
      write_expect(REG_ERROR_STOP, 32'h0, RESP_SLVERR, "ERROR_STOP with a partial strobe", 4'(strobe));
      read_expect(REG_ERROR_STOP, mask, $sformatf("ERROR_STOP after a refused write with strobe %b", 4'(strobe)));
      reg_write(REG_ERROR_STOP, 32'h0);
      write_expect(REG_ERROR_STOP, 32'hFFFF_FFFF, RESP_SLVERR, "ERROR_STOP with a partial strobe", 4'(strobe));
      read_expect(REG_ERROR_STOP, 32'h0, $sformatf("ERROR_STOP after a refused write with strobe %b", 4'(strobe)));
    end

    step = "decode";
    for (int k = 0; k < SNAPSHOT_SIZE; k++) begin
      snapshot[k] = (k == 0) ? 32'h0000_00A5 : (k < 8) ? {$urandom} : (k == 8) ? {16'h0, 16'($urandom)} : (k % 2 == 1) ? 32'(k % 8) : {16'h0, 16'($urandom)};
      if (snapshot_exists(k)) reg_write(snapshot_address(k), snapshot[k]);
    end
    reg_write(REG_ERROR_STOP, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STOP, 32'h0);
    reg_write(REG_ERROR_STOP, 32'h2 & mask);
    compare_snapshot("after ERROR_STOP writes");
    for (int k = 0; k < SNAPSHOT_SIZE; k++) begin
      if (snapshot_exists(k)) reg_write(snapshot_address(k), snapshot[k]);
    end
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, snapshot[0]);
    read_expect(REG_ERROR_STOP, 32'h2 & mask, "ERROR_STOP after writes to other registers");
    neighbours = '{12'h081, 12'h082, 12'h083, 12'h084, 12'h088, 12'h07C, 12'h090, 12'h0C0, 12'h180, 12'h280, 12'h480, 12'h880, 12'h0A0, 12'h100};
    for (int k = 0; k < 14; k++) begin
      reg_write(REG_ERROR_STOP, 32'h1);
      write_expect(neighbours[k], 32'hFFFF_FFFF, RESP_SLVERR, "write near ERROR_STOP");
      read_expect(REG_ERROR_STOP, 32'h1, $sformatf("ERROR_STOP after a write to %h", neighbours[k]));
      axi_read(neighbours[k], value, resp);
      check(resp == RESP_SLVERR && value === 32'h0, $sformatf("read of %h answered %s with %h", neighbours[k], resp_name(resp), value));
    end
    if (PIPES == 1) begin
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_ERROR_STOP, 32'h1);
        write_expect(pipe_reg(REG_PIPE_CTRL + 12'(4 * k), 1), 32'hFFFF_FFFF, RESP_SLVERR, "write to a register of the missing pipe");
        read_expect(REG_ERROR_STOP, 32'h1, "ERROR_STOP after a write to the missing pipe");
        axi_read(pipe_reg(REG_PIPE_CTRL + 12'(4 * k), 1), value, resp);
        check(resp == RESP_SLVERR && value === 32'h0, $sformatf("read of the missing pipe's register %h answered %s with %h",
                                                                 pipe_reg(REG_PIPE_CTRL + 12'(4 * k), 1), resp_name(resp), value));
      end
    end
    compare_snapshot("after writes near ERROR_STOP");

    step = "read and write in one cycle";
    reg_write(REG_ERROR_STOP, 32'h0);
    axi_transfer(1'b1, 1'b1, 1'b0, REG_ERROR_STOP, 32'h1, 4'hF, REG_ERROR_STOP, write_resp, read_resp, value, edges);
    check(write_resp == RESP_OKAY && read_resp == RESP_OKAY && value === 32'h1,
          $sformatf("ERROR_STOP written and read in one cycle: %s, %s, %h", resp_name(write_resp), resp_name(read_resp), value));

    step = "core reset";
    reg_write(REG_ERROR_STOP, mask);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    read_expect(REG_STATUS, 32'h0, "STATUS during the core reset");
    read_expect(REG_ERROR_STOP, mask, "ERROR_STOP read during a core reset");
    reg_write(REG_ERROR_STOP, 32'h1);
    read_expect(REG_ERROR_STOP, 32'h1, "ERROR_STOP written during a core reset");
    write_expect(REG_ERROR_STOP, 32'h0, RESP_SLVERR, "ERROR_STOP with a partial strobe during a core reset", 4'b0111);
    read_expect(REG_ERROR_STOP, 32'h1, "ERROR_STOP after a refused write during a core reset");
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    read_expect(REG_ERROR_STOP, 32'h1, "ERROR_STOP kept by a core reset");
    compare_snapshot("after a core reset");

    step = "control reset";
    reg_write(REG_ERROR_STOP, mask);
    control_reset();
    axi_transfer(1'b0, 1'b1, 1'b1, 12'h0, 32'h0, 4'h0, REG_ERROR_STOP, write_resp, read_resp, value, edges);
    check(read_resp == RESP_OKAY && value === 32'h0 && edges == 3,
          $sformatf("ERROR_STOP read at the release of the control reset: %s, %h, taken at edge %0d", resp_name(read_resp), value, edges));
    control_reset();
    ctl_wait();
    ctl_wait();
    axi_transfer(1'b1, 1'b1, 1'b1, REG_ERROR_STOP, 32'hFFFF_FFFF, 4'hF, REG_ERROR_STOP, write_resp, read_resp, value, edges);
    check(write_resp == RESP_OKAY && read_resp == RESP_OKAY && value === mask && edges == 1,
          $sformatf("ERROR_STOP written and read at the first edge after a control reset: %s, %s, %h after %0d edges",
                    resp_name(write_resp), resp_name(read_resp), value, edges));
    control_reset();
    read_expect(REG_ERROR_STOP, 32'h0, "ERROR_STOP after a control reset");
  endtask

  // MAIN
  string test_name;

  task automatic finish_run();
    $display("windows checked %0d, cycles %0d", windows_checked, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic init_bench();
    error_count = 0;
    step = "start";
    cycle = 0;
    monitor_on = 1'b0;
    calibrated = 1'b0;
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
    result_bus_full = 1'b0;
    bvalid_before = 1'b0;
    bvalid_edge = -1;
    accept_edge = -1;
    windows_checked = 0;
    data_errors = 0;
    pipe_head[0] = 3;
    pipe_head[1] = 5;
    for (int head = 0; head < 8; head++) begin
      starts[head] = 0;
      start_edge[head] = NO_START;
      windows_done[head] = 0;
      drop_ok[head] = 1'b0;
    end
    forget_results();
  endtask

  initial begin : main
    logic [31:0] info;
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    ctl_wait();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    monitor_on = 1'b1;
    reg_read(REG_INFO, info);
    check(info === {INFO_ID, 16'(PIPES)}, $sformatf("INFO reads %h, expected %h", info, {INFO_ID, 16'(PIPES)}));
    load_case();
    if (test_name != "regs") begin
      for (int pipe = 0; pipe < PIPES; pipe++) setup_pipe(pipe, pipe_head[pipe]);
    end
    case (test_name)
      "regs": test_regs();
      "edges": begin
        calibrate(0);
        write_sweeps(0);
        event_sweeps(0);
        if (PIPES > 1) begin
          calibrate(1);
          write_sweeps(1);
        end
      end
      "stop": begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          calibrate(pipe);
          for (int kind = 0; kind < 3; kind++) error_kind_stops(pipe, kind);
          if (PIPES > 1) other_pipe(pipe);
          else missing_pipe_bits();
          for (int order = 0; order < 4; order++) hold_and_stop(pipe, order);
        end
        result_overrun_stops(PIPES - 1);
        window_under_stop(0);
        for (int order = 0; order < 6; order++) all_three(PIPES - 1, order);
      end
      "resets": begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          calibrate(pipe);
          core_reset_during_stop(pipe);
          control_reset_during_stop(pipe);
        end
      end
      default: fail({"unknown test ", test_name});
    endcase
    check(test_name == "regs" || calibrated, "no calibration was made");
    finish_run();
  end

  initial begin : watchdog
    #1;
    #(period_ns * 400000.0);
    fail("watchdog: run not finished after 400000 cycles");
    finish_run();
  end

endmodule
