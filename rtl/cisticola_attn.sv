// Windowed attention slice with its bus pass-through and control registers.
module cisticola_attn #(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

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

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic ctl_rst;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  reset_sync u_ctl_reset (
    .clk      (ctl_clk),
    .rst_n    (ctl_rst_n),
    .scan_mode(scan_mode),
    .rst      (ctl_rst)
  );

  // Chains are stitched in the layout, which rewires these ports.
  assign scan_out = '0;

  // BUS SPINE
  logic         tap_valid;
  logic [2:0]   tap_head;
  logic [1:0]   tap_kind;
  logic [6:0]   tap_index;
  logic [255:0] tap_data;
  logic         fill_valid;
  logic [266:0] fill_beat;
  logic         fill_taken;

  bus_spine u_spine (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (scan_mode),
    .tok_in_valid (tok_in_valid),
    .tok_in_head  (tok_in_head),
    .tok_in_kind  (tok_in_kind),
    .tok_in_index (tok_in_index),
    .tok_in_data  (tok_in_data),
    .tok_out_valid(tok_out_valid),
    .tok_out_head (tok_out_head),
    .tok_out_kind (tok_out_kind),
    .tok_out_index(tok_out_index),
    .tok_out_data (tok_out_data),
    .tap_valid    (tap_valid),
    .tap_head     (tap_head),
    .tap_kind     (tap_kind),
    .tap_index    (tap_index),
    .tap_data     (tap_data),
    .res_in_valid (res_in_valid),
    .res_in_head  (res_in_head),
    .res_in_index (res_in_index),
    .res_in_half  (res_in_half),
    .res_in_data  (res_in_data),
    .res_out_valid(res_out_valid),
    .res_out_head (res_out_head),
    .res_out_index(res_out_index),
    .res_out_half (res_out_half),
    .res_out_data (res_out_data),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_taken   (fill_taken)
  );

  // CONTROL REGISTERS
  logic [PIPES-1:0]         cfg_enable;
  logic [PIPES-1:0]         cfg_hold;
  logic [PIPES-1:0]         pipe_stopped;
  logic [PIPES-1:0][2:0]    cfg_head;
  logic [PIPES-1:0][15:0]   cfg_scale;
  logic [5:0]               bias_row;
  logic [239:0]             bias_data;
  logic                     request;
  logic                     request_clear;
  logic                     request_pipe;
  logic [4*PIPES-1:0]       request_mask;
  logic                     acknowledge;
  logic                     core_ready;
  logic [4*PIPES-1:0]       error;
  logic [PIPES-1:0]         pipe_busy;
  logic [PIPES-1:0]         pipe_full_waiting;
  logic [PIPES-1:0]         pipe_filling;

  ctl_regs #(
    .PIPES(PIPES)
  ) u_regs (
    .ctl_clk          (ctl_clk),
    .ctl_rst          (ctl_rst),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .cfg_enable       (cfg_enable),
    .cfg_hold         (cfg_hold),
    .pipe_stopped     (pipe_stopped),
    .cfg_head         (cfg_head),
    .cfg_scale        (cfg_scale),
    .bias_row         (bias_row),
    .bias_data        (bias_data),
    .request          (request),
    .request_clear    (request_clear),
    .request_pipe     (request_pipe),
    .request_mask     (request_mask),
    .acknowledge      (acknowledge),
    .core_ready       (core_ready),
    .error            (error),
    .pipe_busy        (pipe_busy),
    .pipe_full_waiting(pipe_full_waiting),
    .pipe_filling     (pipe_filling)
  );

  // CONTROL CROSSINGS
  logic [PIPES-1:0] ev_token_overrun;
  logic [PIPES-1:0] ev_sequence;
  logic [PIPES-1:0] ev_nan;
  logic [PIPES-1:0] ev_result_overrun;
  logic [PIPES-1:0] bias_we;

  ctl_bridge #(
    .PIPES(PIPES)
  ) u_bridge (
    .clk              (clk),
    .rst              (core_rst),
    .request          (request),
    .request_clear    (request_clear),
    .request_pipe     (request_pipe),
    .request_mask     (request_mask),
    .acknowledge      (acknowledge),
    .core_ready       (core_ready),
    .ev_token_overrun (ev_token_overrun),
    .ev_sequence      (ev_sequence),
    .ev_nan           (ev_nan),
    .ev_result_overrun(ev_result_overrun),
    .error            (error),
    .bias_we          (bias_we)
  );

  // HEAD PIPES
  logic [PIPES-1:0]        res_valid;
  logic [PIPES-1:0][266:0] res_beat;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic [2:0]   res_head;
    logic [6:0]   res_index;
    logic         res_half;
    logic [255:0] res_data;

    attn_pipe #(
      .INDEX(p)
    ) u_pipe (
      .clk             (clk),
      .rst             (core_rst),
      .test_enable     (scan_mode),
      .tok_valid       (tap_valid),
      .tok_head        (tap_head),
      .tok_kind        (tap_kind),
      .tok_index       (tap_index),
      .tok_data        (tap_data),
      .cfg_enable      (cfg_enable[p]),
      .cfg_hold        (cfg_hold[p] | pipe_stopped[p]),
      .cfg_head        (cfg_head[p]),
      .cfg_scale       (cfg_scale[p]),
      .bias_we         (bias_we[p]),
      .bias_row        (bias_row),
      .bias_data       (bias_data),
      .busy            (pipe_busy[p]),
      .full_waiting    (pipe_full_waiting[p]),
      .filling         (pipe_filling[p]),
      .ev_token_overrun(ev_token_overrun[p]),
      .ev_sequence     (ev_sequence[p]),
      .ev_nan          (ev_nan[p]),
      .res_valid       (res_valid[p]),
      .res_head        (res_head),
      .res_index       (res_index),
      .res_half        (res_half),
      .res_data        (res_data)
    );

    assign res_beat[p] = {res_head, res_index, res_half, res_data};
  end

  // RESULT SLOTS
  egress_slot #(
    .PIPES(PIPES)
  ) u_egress (
    .clk              (clk),
    .rst              (core_rst),
    .test_enable      (scan_mode),
    .beat_valid       (res_valid),
    .beat             (res_beat),
    .ev_result_overrun(ev_result_overrun),
    .fill_valid       (fill_valid),
    .fill_beat        (fill_beat),
    .fill_taken       (fill_taken)
  );

endmodule
