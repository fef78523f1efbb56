// Core side of the control crossings: sticky errors, core ready, clears and bias commits.
module ctl_bridge #(
  parameter int PIPES = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 request,
  input  logic                 request_clear,    // 1 clears errors, 0 commits a bias row
  input  logic                 request_pipe,
  input  logic [4*PIPES-1:0]   request_mask,
  output logic                 acknowledge,
  output logic                 core_ready,

  input  logic [PIPES-1:0]     ev_token_overrun,
  input  logic [PIPES-1:0]     ev_sequence,
  input  logic [PIPES-1:0]     ev_nan,
  input  logic [PIPES-1:0]     ev_result_overrun,
  output logic [4*PIPES-1:0]   error,

  output logic [PIPES-1:0]     bias_we
);

  // CORE READY
  logic reset_delayed;
  logic accept;

  always_ff @(posedge clk) begin
    reset_delayed <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // HANDSHAKE
  assign accept = request & !acknowledge & core_ready & !rst;

  // The acknowledge clears one cycle after the rest of the core, so that an
  // accepted request stays visible to a ctl_clk edge when the core enters
  // reset right after accepting it.
  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      acknowledge <= 1'b0;
    end else if (accept) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // BIAS COMMIT
  // The strobe is not registered, so the pipe takes the staged row at the
  // edge that sets the acknowledge, before a control reset can clear it.
  for (genvar p = 0; p < PIPES; p++) begin : g_commit
    assign bias_we[p] = accept & !request_clear & (request_pipe == 1'(p));
  end

  // STICKY ERRORS
  logic [4*PIPES-1:0] events;
  logic [4*PIPES-1:0] clear;

  for (genvar p = 0; p < PIPES; p++) begin : g_events
    assign events[4*p+0] = ev_token_overrun[p];
    assign events[4*p+1] = ev_sequence[p];
    assign events[4*p+2] = ev_nan[p];
    assign events[4*p+3] = ev_result_overrun[p];
  end

  assign clear = (accept & request_clear) ? request_mask : '0;

  // An event in the cycle of a clear sets its bit again.
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else begin
      error <= (error & ~clear) | events;
    end
  end

endmodule
