module accum_check (
  input logic          clk,
  input logic          rst,
  input logic          advance,
  input logic          in_valid,
  input logic          in_first,
  input logic          in_last,
  input logic [6:0]    in_qidx,
  input logic [11:0]   in_p,
  input logic [4:0]    in_shift,
  input logic [2:0]    in_head,
  input logic [255:0]  v_rdata
);

  // RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
    end
  end

  // ACCUMULATOR
  logic          window_end;
  logic          hold_valid;
  logic [1023:0] hold_lanes;
  logic [18:0]   hold_sum;
  logic [6:0]    hold_qidx;
  logic [2:0]    hold_head;

  pv_accum accum (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .advance    (advance),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_qidx    (in_qidx),
    .in_p       (in_p),
    .in_shift   (in_shift),
    .in_head    (in_head),
    .v_rdata    (v_rdata),
    .window_end (window_end),
    .hold_valid (hold_valid),
    .hold_lanes (hold_lanes),
    .hold_sum   (hold_sum),
    .hold_qidx  (hold_qidx),
    .hold_head  (hold_head)
  );

  // RULES
`ifdef LAST_SPACING
  last_spacing #(
    .CHECK(1'b0)
  ) input_rule (
    .clk     (clk),
    .rst     (rst),
    .advance (advance),
    .in_valid(in_valid),
    .in_last (in_last)
  );
`endif

  hold_rule #(
    .CHECK(1'b1)
  ) output_rule (
    .clk       (clk),
    .rst       (rst),
    .hold_valid(hold_valid),
    .hold_lanes(hold_lanes),
    .hold_sum  (hold_sum),
    .hold_qidx (hold_qidx),
    .hold_head (hold_head)
  );

`ifdef PROOF
  // INDUCTION LEMMAS
  // A last key takes at least five cycles from its input to hold_valid,
  // and the cycle count since hold_valid never falls more than five
  // behind the advance count since the last key.
  logic [8:0] advances;
  logic [8:0] cycles;

  assign advances = 9'(input_rule.since_last);
  assign cycles = 9'(output_rule.since_valid);

  always_comb begin
    if (!first_cycle) begin
      assert (cycles + 9'd5 >= advances);
      for (int s = 1; s <= 3; s++) begin
        if (accum.valid[s] & accum.last[s]) begin
          assert (advances == 9'(s - 1));
          assert (cycles >= 9'(122 + s));
        end
      end
      if (accum.capture) begin
        assert (advances == 9'd3);
        assert (cycles >= 9'd126);
      end
      if (hold_valid) begin
        assert ((advances == 9'd3) | (advances == 9'd4));
      end
    end
  end
`endif

endmodule
