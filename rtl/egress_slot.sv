// Result queues of the pipes and the round-robin choice of the beat for an idle slot.
module egress_slot #(
  parameter int PIPES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic [PIPES-1:0]         beat_valid,
  input  logic [PIPES-1:0][266:0]  beat,            // {head, index, half, data}
  output logic [PIPES-1:0]         ev_result_overrun,

  output logic                     fill_valid,
  output logic [266:0]             fill_beat,
  input  logic                     fill_taken
);

  localparam int DEPTH = 4;

  logic [PIPES-1:0][266:0] head_beat;
  logic [PIPES-1:0]        waiting;
  logic [PIPES-1:0]        pop;

  // QUEUES
  for (genvar p = 0; p < PIPES; p++) begin : g_queue
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic       full;
    logic       push;
    logic [DEPTH-1:0][266:0] entry;

    assign full = (count == 3'(DEPTH));
    assign push = beat_valid[p] & !full;
    assign ev_result_overrun[p] = beat_valid[p] & full;
    assign waiting[p] = (count != 3'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop[p]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(push) - 3'(pop[p]);
      end
    end

    // Each entry has its own clock gate, so a beat is written without a hold mux.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         entry_clk;
      logic [266:0] stored;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (push && write_pointer == 2'(e)),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= beat[p];
      end

      assign entry[e] = stored;
    end

    assign head_beat[p] = entry[read_pointer];
  end

  // ROUND ROBIN
  logic choice;

  if (PIPES == 1) begin : g_single
    assign choice = 1'b0;
    assign fill_beat = head_beat[0];
  end else begin : g_pair
    logic last_served;

    assign choice = waiting[1] & (!waiting[0] | !last_served);
    assign fill_beat = head_beat[choice];

    // After a core reset, pipe 1 counts as served last.
    always_ff @(posedge clk) begin
      if (rst) begin
        last_served <= 1'b1;
      end else if (fill_taken) begin
        last_served <= choice;
      end
    end
  end

  assign fill_valid = |waiting;

  for (genvar p = 0; p < PIPES; p++) begin : g_pop
    assign pop[p] = fill_taken & (choice == 1'(p));
  end

endmodule
