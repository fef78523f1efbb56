`timescale 1ns/1ps

package attn_bench_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_INFO        = 12'h000;
  localparam logic [11:0] REG_ERROR       = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_BIAS_STAGE  = 12'h010;
  localparam logic [11:0] REG_BIAS_COMMIT = 12'h030;
  localparam logic [11:0] REG_PIPE_CTRL   = 12'h040;
  localparam logic [11:0] REG_PIPE_HEAD   = 12'h044;
  localparam logic [11:0] REG_SCORE_SCALE = 12'h048;
  localparam logic [11:0] REG_PIPE_STATUS = 12'h04C;
  localparam int          PIPE_STRIDE     = 16;

  localparam logic [15:0] INFO_ID = 16'h4341;       // INFO [31:16]

  // ERROR BITS PER PIPE
  localparam int ERR_TOKEN_OVERRUN  = 0;
  localparam int ERR_SEQUENCE       = 1;
  localparam int ERR_NAN            = 2;
  localparam int ERR_RESULT_OVERRUN = 3;

  // PIPE_CTRL AND PIPE_STATUS BITS
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_HOLD   = 32'h2;
  localparam int STATUS_IDLE    = 0;
  localparam int STATUS_BUSY    = 1;
  localparam int STATUS_FULL    = 2;
  localparam int STATUS_FILLING = 3;

  // RESPONSES
  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;             // control reset during the transfer

  // TOKEN KINDS
  localparam logic [1:0] KIND_Q = 2'd0;
  localparam logic [1:0] KIND_K = 2'd1;
  localparam logic [1:0] KIND_V = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // BEAT ORDERS WITHIN A WINDOW
  localparam int ORDER_INTERLEAVED = 0;         // Q0 first, then the kinds merged at random
  localparam int ORDER_BLOCKS      = 1;         // Q0-127, K0-127, V0-127
  localparam int ORDER_KV_FIRST    = 2;         // Q0, K0-127, V0-127, Q1-127

  // RESETS
  localparam int CORE_RESET_CYCLES    = 16;     // clk cycles
  localparam int CONTROL_RESET_CYCLES = 8;      // ctl_clk cycles

  typedef struct packed {
    logic         valid;
    logic [2:0]   head;
    logic [1:0]   kind;
    logic [6:0]   index;
    logic [255:0] data;
  } token_beat_t;

  typedef struct packed {
    logic         valid;
    logic [2:0]   head;
    logic [6:0]   index;
    logic         half;
    logic [255:0] data;
  } result_beat_t;

  function automatic logic [11:0] pipe_reg(input logic [11:0] base, input int pipe);
    return base + 12'(PIPE_STRIDE * pipe);
  endfunction

  function automatic bit has_nan(input logic [255:0] data);
    for (int d = 0; d < 32; d++) begin
      if (data[8*d +: 7] == 7'h7F) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
