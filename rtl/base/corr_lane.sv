module corr_lane
  import hopacq_pkg::*;
#(
  parameter int BIN      = 0,
  parameter int SUM_BITS = 30
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     lane_run,
  input  logic [9:0]               bin_step,
  input  logic                     phase_clear,
  input  logic                     sign_a,
  input  logic                     sign_b,
  input  logic [31:0]              tap_a,
  input  logic [31:0]              tap_b,
  input  logic                     sum_first,
  input  logic                     hold_load,
  input  logic                     hold_shift,
  input  logic [1:0][SUM_BITS-1:0] hold_in,
  output logic [1:0][SUM_BITS-1:0] hold_out
);

  localparam logic [9:0] STEP_FACTOR = 10'(2 * BIN + 1 - NUM_BINS);

  // phase step of this bin, modulo 1024
  logic [9:0] step;

  assign step = STEP_FACTOR * bin_step;

  // datapath clock, off between correlations
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_run),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // phase of tap k, and of tap k+32 at 32 steps further on
  logic [9:0] phase;
  logic [4:0] phase_b_high;
  logic [5:0] index_a;
  logic [5:0] index_b;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase_clear) begin
      phase <= '0;
    end else begin
      phase <= phase + step;
    end
  end

  // a preamble sign of -1 turns the rotation by half a turn
  assign phase_b_high = phase[9:5] + step[4:0];
  assign index_a      = {phase[9] ^ sign_a, phase[8:4]};
  assign index_b      = {phase_b_high[4] ^ sign_b, phase_b_high[3:0], phase[4]};

  // reference rotations
  logic signed [7:0] cosine_a;
  logic signed [7:0] sine_a;
  logic signed [7:0] cosine_b;
  logic signed [7:0] sine_b;
  logic signed [7:0] cosine_a_q;
  logic signed [7:0] sine_a_q;
  logic signed [7:0] cosine_b_q;
  logic signed [7:0] sine_b_q;

  corr_sine u_sine_a (
    .index  (index_a),
    .cosine (cosine_a),
    .sine   (sine_a)
  );

  corr_sine u_sine_b (
    .index  (index_b),
    .cosine (cosine_b),
    .sine   (sine_b)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_a_q <= '0;
      sine_a_q   <= '0;
      cosine_b_q <= '0;
      sine_b_q   <= '0;
    end else begin
      cosine_a_q <= cosine_a;
      sine_a_q   <= sine_a;
      cosine_b_q <= cosine_b;
      sine_b_q   <= sine_b;
    end
  end

  // two complex taps per cycle
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [24:0] pair_re;
  logic signed [24:0] pair_im;
  logic signed [24:0] pair_re_q;
  logic signed [24:0] pair_im_q;

  assign a_i = tap_a[15:0];
  assign a_q = tap_a[31:16];
  assign b_i = tap_b[15:0];
  assign b_q = tap_b[31:16];

  assign pair_re = 25'(a_i) * 25'(cosine_a_q) + 25'(a_q) * 25'(sine_a_q)
                 + 25'(b_i) * 25'(cosine_b_q) + 25'(b_q) * 25'(sine_b_q);
  assign pair_im = 25'(a_q) * 25'(cosine_a_q) - 25'(a_i) * 25'(sine_a_q)
                 + 25'(b_q) * 25'(cosine_b_q) - 25'(b_i) * 25'(sine_b_q);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_re_q <= '0;
      pair_im_q <= '0;
    end else begin
      pair_re_q <= pair_re;
      pair_im_q <= pair_im;
    end
  end

  // accumulation over the 32 cycles of a correlation
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (sum_first) begin
      sum_re <= SUM_BITS'(pair_re_q);
      sum_im <= SUM_BITS'(pair_im_q);
    end else begin
      sum_re <= sum_re + SUM_BITS'(pair_re_q);
      sum_im <= sum_im + SUM_BITS'(pair_im_q);
    end
  end

  // result chain towards the magnitude unit
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load | hold_shift),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_out <= '0;
    end else if (hold_load) begin
      hold_out <= {sum_im, sum_re};
    end else begin
      hold_out <= hold_in;
    end
  end

endmodule
