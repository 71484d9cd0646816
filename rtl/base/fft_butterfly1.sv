module fft_butterfly1 #(
  parameter int DELAY = 32,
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
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im
);

  localparam int COUNT_BITS = $clog2(2 * DELAY);

  logic [COUNT_BITS-1:0]         position;
  logic                          second_half;
  logic [DELAY-1:0][2*WIDTH-1:0] line;
  logic signed [WIDTH-1:0]       input_re;
  logic signed [WIDTH-1:0]       input_im;
  logic signed [WIDTH-1:0]       delayed_re;
  logic signed [WIDTH-1:0]       delayed_im;
  logic signed [WIDTH:0]         sum_re;
  logic signed [WIDTH:0]         sum_im;
  logic signed [WIDTH:0]         diff_re;
  logic signed [WIDTH:0]         diff_im;
  logic [2*WIDTH-1:0]            feedback;
  logic                          stage_clk;

  // position of the incoming sample within its block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (clear) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & ~clear;
    end
  end

  // butterfly with the sample DELAY positions earlier
  assign second_half = position[COUNT_BITS-1];
  assign input_re    = in_re;
  assign input_im    = in_im;
  assign delayed_re  = line[DELAY-1][WIDTH-1:0];
  assign delayed_im  = line[DELAY-1][2*WIDTH-1:WIDTH];
  assign sum_re      = (WIDTH+1)'(delayed_re) + (WIDTH+1)'(input_re);
  assign sum_im      = (WIDTH+1)'(delayed_im) + (WIDTH+1)'(input_im);
  assign diff_re     = (WIDTH+1)'(delayed_re) - (WIDTH+1)'(input_re);
  assign diff_im     = (WIDTH+1)'(delayed_im) - (WIDTH+1)'(input_im);
  assign feedback    = second_half ? {diff_im[WIDTH:1], diff_re[WIDTH:1]} : {in_im, in_re};

  // delay line and output move only with a sample
  clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line[0] <= feedback;
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else if (second_half) begin
      out_re <= sum_re[WIDTH:1];
      out_im <= sum_im[WIDTH:1];
    end else begin
      out_re <= delayed_re;
      out_im <= delayed_im;
    end
  end

endmodule
