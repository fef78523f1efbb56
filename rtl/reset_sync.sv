// Reset synchronizer of two flip-flops with a scan bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion passes through both stages as well as release, so that every
  // reset flip-flop downstream sees the change on a timed path.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // SCAN BYPASS
  // The bypass is built from kit cells so that scan_mode at 0 holds the
  // bypass term at a constant. Synthesis mapped the mux once into one complex
  // cell, through which rst_n reached every reset flip-flop around the
  // synchronizer even with scan_mode held at 0.
  logic scan_mode_n;
  logic bypass_n;
  logic synchronized_n;

  INVx1_ASAP7_75t_R u_scan_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  NAND2x1_ASAP7_75t_R u_bypass (
    .A(scan_mode),
    .B(rst_n),
    .Y(bypass_n)
  );

  NAND2x1_ASAP7_75t_R u_synchronized (
    .A(scan_mode_n),
    .B(second_stage),
    .Y(synchronized_n)
  );

  AND2x2_ASAP7_75t_R u_select (
    .A(bypass_n),
    .B(synchronized_n),
    .Y(rst)
  );

endmodule
