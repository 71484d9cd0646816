module fft_multiply #(
  parameter int LEVEL = 0,
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_w <= '0;
    end else if (in_valid | step[1] | step[2] | step[3]) begin
      operand_a <= (in_valid | step[2]) ? in_re : in_im;
      operand_w <= (in_valid | step[3]) ? w_re : w_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (step[2] | step[4]) begin
      partial <= product + 32'sd8192;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      if (step[3]) begin
        out_re <= sum_re[31:14];
      end
      if (step[5]) begin
        out_im <= sum_im[31:14];
      end
    end
  end

endmodule
