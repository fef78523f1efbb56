// Running integer maximum and interpolated exp2 probability of each biased score.
module online_softmax (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [6:0]  in_qidx,
  input  logic [15:0] in_s,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [6:0]  out_qidx,
  output logic [11:0] out_p,        // unsigned Q1.11
  output logic [4:0]  out_shift     // min(h, 31)
);

  localparam int STAGES = 4;

  // EXP2 TABLE
  // 32768 x 2^(k/64) rounded, and the step to the next entry, where the step
  // after entry 63 reaches 65536.
  localparam logic [15:0] EXP2_BASE [64] = '{
    16'd32768, 16'd33125, 16'd33486, 16'd33850, 16'd34219, 16'd34591, 16'd34968, 16'd35349,
    16'd35734, 16'd36123, 16'd36516, 16'd36914, 16'd37316, 16'd37722, 16'd38133, 16'd38548,
    16'd38968, 16'd39392, 16'd39821, 16'd40255, 16'd40693, 16'd41136, 16'd41584, 16'd42037,
    16'd42495, 16'd42958, 16'd43425, 16'd43898, 16'd44376, 16'd44859, 16'd45348, 16'd45842,
    16'd46341, 16'd46846, 16'd47356, 16'd47871, 16'd48393, 16'd48920, 16'd49452, 16'd49991,
    16'd50535, 16'd51085, 16'd51642, 16'd52204, 16'd52773, 16'd53347, 16'd53928, 16'd54515,
    16'd55109, 16'd55709, 16'd56316, 16'd56929, 16'd57549, 16'd58176, 16'd58809, 16'd59449,
    16'd60097, 16'd60751, 16'd61413, 16'd62081, 16'd62757, 16'd63441, 16'd64132, 16'd64830
  };

  localparam logic [9:0] EXP2_STEP [64] = '{
    10'd357, 10'd361, 10'd364, 10'd369, 10'd372, 10'd377, 10'd381, 10'd385,
    10'd389, 10'd393, 10'd398, 10'd402, 10'd406, 10'd411, 10'd415, 10'd420,
    10'd424, 10'd429, 10'd434, 10'd438, 10'd443, 10'd448, 10'd453, 10'd458,
    10'd463, 10'd467, 10'd473, 10'd478, 10'd483, 10'd489, 10'd494, 10'd499,
    10'd505, 10'd510, 10'd515, 10'd522, 10'd527, 10'd532, 10'd539, 10'd544,
    10'd550, 10'd557, 10'd562, 10'd569, 10'd574, 10'd581, 10'd587, 10'd594,
    10'd600, 10'd607, 10'd613, 10'd620, 10'd627, 10'd633, 10'd640, 10'd648,
    10'd654, 10'd662, 10'd668, 10'd676, 10'd684, 10'd691, 10'd698, 10'd706
  };

  // SIDEBAND
  logic [STAGES:1]   valid;
  logic [STAGES-1:0] entering;
  logic [8:0]        side [1:STAGES];   // first, last, qidx

  assign entering = {valid[STAGES-1:1], in_valid};

  // STAGE CLOCKS
  logic [STAGES:1] stage_clk;
  logic            side_clk;

  clock_gate side_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(side_clk)
  );

  for (genvar i = 1; i <= STAGES; i++) begin : stage_gate
    clock_gate gate (
      .clk(clk),
      .enable(advance & entering[i-1]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[i])
    );
  end

  // SIDEBAND REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= entering;
    end
  end

  always_ff @(posedge side_clk) begin
    side[1] <= {in_first, in_last, in_qidx};
    for (int i = 2; i <= STAGES; i++) begin
      side[i] <= side[i-1];
    end
  end

  // STAGE 1: CEILING
  logic signed [15:0] score;
  logic signed [8:0]  ceiling;    // (s + 255) >>> 8

  always_ff @(posedge stage_clk[1]) begin
    score <= in_s;
    ceiling <= $signed({in_s[15], in_s[15:8]}) + $signed({8'd0, in_s[7:0] != 8'd0});
  end

  // STAGE 2: RUNNING MAXIMUM
  // The maximum is the only loop in the pipe. Its update needs only the sign
  // of the difference, because taking an equal ceiling changes nothing.
  logic signed [8:0] maximum;
  logic signed [9:0] rise;
  logic [7:0]        score_floor;
  logic [7:0]        score_fraction;
  logic [4:0]        shift_2;

  assign rise = ceiling - maximum;

  always_ff @(posedge stage_clk[2]) begin
    if (side[1][8] | !rise[9]) begin
      maximum <= ceiling;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    score_floor <= score[15:8];
    score_fraction <= score[7:0];
    if (side[1][8] | rise[9]) begin
      shift_2 <= 5'd0;
    end else if (rise > 10'sd31) begin
      shift_2 <= 5'd31;
    end else begin
      shift_2 <= rise[4:0];
    end
  end

  // STAGE 3: TABLE LOOKUP
  // maximum holds the value for the key in this stage, since it is written
  // by the same edge that loads the stage 2 registers.
  logic signed [9:0] depth;          // m - floor(s / 256), never below 0
  logic [14:0]       base;           // bit 15 of every entry is 1
  logic [9:0]        step_once;
  logic [9:0]        step_twice;
  logic [3:0]        extra_shift;    // 12 and above give p = 0
  logic [4:0]        shift_3;

  assign depth = maximum - $signed({score_floor[7], score_floor});

  always_ff @(posedge stage_clk[3]) begin
    base <= EXP2_BASE[score_fraction[7:2]][14:0];
    step_once <= score_fraction[0] ? EXP2_STEP[score_fraction[7:2]] : 10'd0;
    step_twice <= score_fraction[1] ? EXP2_STEP[score_fraction[7:2]] : 10'd0;
    extra_shift <= (depth > 10'sd11) ? 4'd12 : depth[3:0];
    shift_3 <= shift_2;
  end

  // STAGE 4: INTERPOLATE AND SHIFT
  // 4 x (base + step x r / 4) is summed whole, so the two fractional bits
  // drop out with the shift by 4 of the probability.
  logic [11:0] scaled;

  assign scaled = 12'(({1'b1, base, 2'b00} + {7'd0, step_twice, 1'b0} + {8'd0, step_once}) >> 6);

  always_ff @(posedge stage_clk[4]) begin
    out_p <= scaled >> extra_shift;
    out_shift <= shift_3;
  end

  assign out_valid = valid[STAGES];
  assign out_first = side[STAGES][8];
  assign out_last = side[STAGES][7];
  assign out_qidx = side[STAGES][6:0];

endmodule
