module corr_mag #(
  parameter int SUM_BITS = 30
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     result_move,
  input  logic [1:0][SUM_BITS-1:0] result,
  output logic [15:0]              magnitude
);

  // The result chain moves only in cycles with result_move, so each stage loads only in the cycle
  // after its input has changed. In every other cycle the word that it would load equals the one
  // that it holds.
  logic size_move;
  logic magnitude_move;
  logic size_clk;
  logic magnitude_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_move      <= 1'b0;
      magnitude_move <= 1'b0;
    end else begin
      size_move      <= result_move;
      magnitude_move <= size_move;
    end
  end

  clock_gate u_size_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (size_move),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  clock_gate u_magnitude_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (magnitude_move),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  // sizes of the real and imaginary parts
  logic [SUM_BITS-1:0] size_re;
  logic [SUM_BITS-1:0] size_im;
  logic [SUM_BITS-1:0] size_re_next;
  logic [SUM_BITS-1:0] size_im_next;

  assign size_re_next = result[0][SUM_BITS-1] ? -result[0] : result[0];
  assign size_im_next = result[1][SUM_BITS-1] ? -result[1] : result[1];

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      size_re <= '0;
      size_im <= '0;
    end else begin
      size_re <= size_re_next;
      size_im <= size_im_next;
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

  logic [15:0] magnitude_next;

  assign magnitude_next = (|scaled[SUM_BITS-12:16]) ? 16'hFFFF : scaled[15:0];

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude_next;
    end
  end

  // A register behind a closed gate takes an asynchronous reset in simulation only on the reset's
  // falling edge, so the checks of held values start after one.
  logic reset_edge_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_edge_seen <= 1'b1;
  end

  held_size_current : assert property (@(posedge clk) disable iff (!reset_edge_seen || rst_n !== 1'b1)
    size_move || (size_re == size_re_next && size_im == size_im_next));

  held_magnitude_current : assert property (@(posedge clk) disable iff (!reset_edge_seen || rst_n !== 1'b1)
    magnitude_move || magnitude == magnitude_next);

endmodule
