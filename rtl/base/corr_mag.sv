module corr_mag #(
  parameter int SUM_BITS = 30
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0][SUM_BITS-1:0] result,
  output logic [15:0]              magnitude
);

  // sizes of the real and imaginary parts
  logic [SUM_BITS-1:0] size_re;
  logic [SUM_BITS-1:0] size_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_re <= '0;
      size_im <= '0;
    end else begin
      size_re <= result[0][SUM_BITS-1] ? -result[0] : result[0];
      size_im <= result[1][SUM_BITS-1] ? -result[1] : result[1];
    end
  end

  // max + min / 2, both orders formed beside the compare
  logic [SUM_BITS:0]    re_first;
  logic [SUM_BITS:0]    im_first;
  logic [SUM_BITS:0]    total;
  logic [SUM_BITS-12:0] scaled;

  assign re_first = {1'b0, size_re} + {2'b0, size_im[SUM_BITS-1:1]};
  assign im_first = {1'b0, size_im} + {2'b0, size_re[SUM_BITS-1:1]};
  assign total    = (size_re >= size_im) ? re_first : im_first;
  assign scaled   = (SUM_BITS-11)'(total >> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (|scaled[SUM_BITS-12:16]) begin
      magnitude <= 16'hFFFF;
    end else begin
      magnitude <= scaled[15:0];
    end
  end

endmodule
