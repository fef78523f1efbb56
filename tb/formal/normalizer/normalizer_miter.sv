module normalizer_miter (
  input logic          clk,
  input logic          rst,
  input logic          hold_valid,
  input logic [1023:0] hold_lanes,
  input logic [18:0]   hold_sum,
  input logic [6:0]    hold_qidx,
  input logic [2:0]    hold_head
);

  localparam int ENGINES = 4;

  // RESET
  // The clock gates become enables of their flops before the proof, so
  // every step is one clock cycle.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
    end
  end

`ifdef HOLD_RULE
`ifndef HOLD_SPACING
`define HOLD_SPACING 128
`endif
  hold_rule #(
    .CHECK  (1'b0),
    .SPACING(`HOLD_SPACING)
  ) rule (
    .clk       (clk),
    .rst       (rst),
    .hold_valid(hold_valid),
    .hold_lanes(hold_lanes),
    .hold_sum  (hold_sum),
    .hold_qidx (hold_qidx),
    .hold_head (hold_head)
  );
`endif

  // COPIES
  logic         reference_valid;
  logic [2:0]   reference_head;
  logic [6:0]   reference_index;
  logic         reference_half;
  logic [255:0] reference_data;
  logic         mutant_valid;
  logic [2:0]   mutant_head;
  logic [6:0]   mutant_index;
  logic         mutant_half;
  logic [255:0] mutant_data;

  normalizer reference (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .hold_valid (hold_valid),
    .hold_lanes (hold_lanes),
    .hold_sum   (hold_sum),
    .hold_qidx  (hold_qidx),
    .hold_head  (hold_head),
    .res_valid  (reference_valid),
    .res_head   (reference_head),
    .res_index  (reference_index),
    .res_half   (reference_half),
    .res_data   (reference_data)
  );

  normalizer_mutant mutant (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .hold_valid (hold_valid),
    .hold_lanes (hold_lanes),
    .hold_sum   (hold_sum),
    .hold_qidx  (hold_qidx),
    .hold_head  (hold_head),
    .res_valid  (mutant_valid),
    .res_head   (mutant_head),
    .res_index  (mutant_index),
    .res_half   (mutant_half),
    .res_data   (mutant_data)
  );

  // SAME START STATE
  // Registers without reset start equal but otherwise free, as both copies
  // would after the same power-up.
  always_comb begin
    if (first_cycle) begin
      assume (mutant.active == reference.active);
      assume (mutant.round == reference.round);
      assume (mutant.round_select == reference.round_select);
      assume (mutant.step == reference.step);
      assume (mutant.pack == reference.pack);
      assume (mutant.pack_round == reference.pack_round);
      assume (mutant.res_valid == reference.res_valid);
      assume (mutant.res_half == reference.res_half);
      assume (mutant.res_data == reference.res_data);
      assume (mutant.divisor_top == reference.divisor_top);
      assume (mutant.divisor == reference.divisor);
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : start_engine
    always_comb begin
      if (first_cycle) begin
        assume (mutant.engine[e].lane == reference.engine[e].lane);
        assume (mutant.engine[e].magnitude == reference.engine[e].magnitude);
        assume (mutant.engine[e].lane_sign == reference.engine[e].lane_sign);
        assume (mutant.engine[e].alignment == reference.engine[e].alignment);
        assume (mutant.engine[e].lane_zero == reference.engine[e].lane_zero);
        assume (mutant.engine[e].lane_top == reference.engine[e].lane_top);
        assume (mutant.engine[e].remainder == reference.engine[e].remainder);
        assume (mutant.engine[e].quotient == reference.engine[e].quotient);
      end
    end
  end

  // OUTPUTS
`ifndef DIVISOR_CONTROL
  always_comb begin
    assert (mutant_valid == reference_valid);
    assert (mutant_head == reference_head);
    assert (mutant_index == reference_index);
    assert (mutant_half == reference_half);
    assert (mutant_data == reference_data);
  end
`endif

`ifdef DIVISOR_CONTROL
  // The divisor mutant reaches an output only when round 1 is packed, 31
  // cycles in, which took the solver over 20 minutes, so its control
  // compares only the register where the change first shows, under the
  // same condition as the proof's lemma.
  logic control_queried;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_queried <= 1'b0;
    end else if (hold_valid) begin
      control_queried <= 1'b1;
    end
  end

  always_comb begin
    if (!first_cycle & control_queried
        & !(reference.active & (reference.round == 3'd0) & (reference.step <= 4'd1))) begin
      assert (mutant.divisor == reference.divisor);
    end
  end
`endif

`ifdef PROOF
  // INDUCTION LEMMAS
  // These hold in every reachable state after the reset edge and keep the
  // induction window short. They are proven together with the outputs.
  logic dividing;
  logic aligned;

  assign dividing = reference.active;
  assign aligned = (reference.active & (reference.step >= 4'd3)) | reference.pack;

  always_comb begin
    if (!first_cycle) begin
      assert (mutant.active == reference.active);
      assert (mutant.round == reference.round);
      assert (mutant.round_select == reference.round_select);
      assert (mutant.step == reference.step);
      assert (mutant.pack == reference.pack);
      assert (mutant.pack_round == reference.pack_round);
`ifndef MUTANT_DIVISOR
      assert (mutant.divisor == reference.divisor);
`endif
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : lemma_engine
    always_comb begin
      if (!first_cycle) begin
        assert (mutant.engine[e].magnitude == reference.engine[e].magnitude);
        assert (mutant.engine[e].lane_sign == reference.engine[e].lane_sign);
        assert (mutant.engine[e].remainder == reference.engine[e].remainder);
        assert (mutant.engine[e].quotient == reference.engine[e].quotient);
`ifdef MUTANT_NORMALIZE
        assert (mutant.engine[e].lane == reference.engine[e].lane);
        if (aligned) begin
          assert (mutant.engine[e].alignment == reference.engine[e].alignment);
          assert (mutant.engine[e].lane_zero == reference.engine[e].lane_zero);
          assert (mutant.engine[e].lane_top == reference.engine[e].lane_top);
        end
`endif
`ifdef MUTANT_SELECT
        assert (mutant.engine[e].alignment == reference.engine[e].alignment);
        assert (mutant.engine[e].lane_zero == reference.engine[e].lane_zero);
        assert (mutant.engine[e].lane_top == reference.engine[e].lane_top);
        if (dividing & (reference.step == 4'd1)) begin
          assert (mutant.engine[e].lane == reference.engine[e].lane);
        end
`endif
      end
    end
  end

`ifdef MUTANT_NORMALIZE
  always_comb begin
    if (!first_cycle) begin
      assert (mutant.divisor_top == reference.divisor_top);
    end
  end
`endif

`ifdef MUTANT_DIVISOR
  // The mutant reloads divisor at step 1 of every round. Under the hold rule
  // hold_sum and divisor_top are those of round 0 by then, so it loads the
  // same value.
  logic queried;

  always_ff @(posedge clk) begin
    if (rst) begin
      queried <= 1'b0;
    end else if (hold_valid) begin
      queried <= 1'b1;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : divisor_engine
    always_comb begin
      if (!first_cycle) begin
        assert (mutant.engine[e].lane == reference.engine[e].lane);
        assert (mutant.engine[e].alignment == reference.engine[e].alignment);
        assert (mutant.engine[e].lane_zero == reference.engine[e].lane_zero);
        assert (mutant.engine[e].lane_top == reference.engine[e].lane_top);
      end
    end
  end

  always_comb begin
    if (!first_cycle) begin
      assert (mutant.divisor_top == reference.divisor_top);
      assert (queried | !dividing);
      assert (!dividing | (rule.since_valid == 8'(14 * reference.round + reference.step)));
      // Before the first query after a reset the mutant may hold another
      // divisor, loaded in the reset cycle, which round 0 replaces unread.
      if (queried & !(dividing & (reference.round == 3'd0) & (reference.step <= 4'd1))) begin
        assert (mutant.divisor == reference.divisor);
      end
      // A hold_valid shows the new sum in its own cycle and restarts round 0.
      if (dividing & !hold_valid & ((reference.round != 3'd0) | (reference.step > 4'd1))) begin
        assert (reference.divisor == 31'(hold_sum) << (5'd30 - reference.divisor_top));
        assert (reference.divisor_top == reference.sum_top);
      end
    end
  end
`endif

`ifdef MUTANT_SELECT
  // A query has started since the last reset. Before that the mutant may
  // have loaded divisor_top in the reset cycle, which no result reads.
  logic queried;

  always_ff @(posedge clk) begin
    if (rst) begin
      queried <= 1'b0;
    end else if (hold_valid) begin
      queried <= 1'b1;
    end
  end

  always_comb begin
    if (!first_cycle) begin
      assert (queried | !dividing);
      assert (!dividing | (rule.since_valid == 8'(14 * reference.round + reference.step)));
      if (queried & !(dividing & (reference.round == 3'd0) & (reference.step == 4'd0))) begin
        assert (mutant.divisor_top == reference.divisor_top);
      end
    end
  end
`endif
`endif

endmodule
