module fft_multiply #(
  parameter int LEVEL = 0,
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  output logic             out_valid,
  output logic [17:0]      out_re,
  output logic [17:0]      out_im
);

  logic [5:1]               step;
  logic signed [WIDTH-1:0]  operand_a;
  logic signed [15:0]       operand_w;
  logic signed [31:0]       product;
  logic signed [31:0]       partial;
  logic signed [31:0]       sum_re;
  logic signed [31:0]       sum_im;
  logic [15:0]              w_re;
  logic [15:0]              w_im;

  // A sample arrives at most every 8 cycles, so one multiplier forms the four
  // products in turn: ar*wr, ai*wi, ar*wi, ai*wr. The input and the twiddle
  // stay still until step 3 is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= '0;
      out_valid <= 1'b0;
    end else begin
      step      <= {step[4:1], in_valid} & {5{~clear}};
      out_valid <= step[5] & ~clear;
    end
  end

  fft_twiddle #(
    .LEVEL (LEVEL)
  ) u_twiddle (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear),
    .advance (step[3]),
    .w_re    (w_re),
    .w_im    (w_im)
  );

  // operands
  logic operand_load;
  logic operand_clk;

  assign operand_load = in_valid | step[1] | step[2] | step[3];

  clock_gate u_operand_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_w <= '0;
    end else begin
      operand_a <= (in_valid | step[2]) ? in_re : in_im;
      operand_w <= (in_valid | step[3]) ? w_re : w_im;
    end
  end

  // The product loads only in the cycle after the operands have changed. In every other cycle the
  // value that it would load equals the one that it holds.
  logic operand_move;
  logic product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_move <= 1'b0;
    end else begin
      operand_move <= operand_load;
    end
  end

  clock_gate u_product_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (operand_move),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= operand_a * operand_w;
    end
  end

  // The FFT takes 16-bit samples and every butterfly halves its sum, so a
  // component entering this step never exceeds 46340 in magnitude and one
  // leaving it never exceeds 65534. Products and sums fit in 32 bits and the
  // result in 18, and the saturation of the rounding step is left out because
  // it never acts.
  assign sum_re = partial - product;
  assign sum_im = partial + product;

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step[2] | step[4]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= product + 32'sd8192;
    end
  end

  logic out_re_clk;
  logic out_im_clk;

  clock_gate u_out_re_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step[3]),
    .scan_en   (scan_en),
    .gated_clk (out_re_clk)
  );

  clock_gate u_out_im_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step[5]),
    .scan_en   (scan_en),
    .gated_clk (out_im_clk)
  );

  always_ff @(posedge out_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
    end else begin
      out_re <= sum_re[31:14];
    end
  end

  always_ff @(posedge out_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_im <= '0;
    end else begin
      out_im <= sum_im[31:14];
    end
  end

  // A register behind a closed gate takes an asynchronous reset in simulation only on the reset's
  // falling edge, so the checks of held values start after one.
  logic reset_edge_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_edge_seen <= 1'b1;
  end

  held_product_current : assert property (@(posedge clk) disable iff (!reset_edge_seen || rst_n !== 1'b1)
    operand_move || product == operand_a * operand_w);

endmodule
