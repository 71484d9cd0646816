module magnitude_move #(
  parameter int SUM_BITS = 30
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     result_move,
  input  logic [1:0][SUM_BITS-1:0] result_next
);

  // clock
  (* gclk *) logic step;
  logic clk_last;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk_last <= clk;
    started  <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (clk != clk_last);
    end
  end

  // design
  // The head of the lanes' result chain loads only in cycles with hold_load or hold_shift, which
  // the partition gives the magnitude unit as result_move.
  logic                     part_rst_n;
  logic [1:0][SUM_BITS-1:0] result;
  logic [15:0]              magnitude;
  logic [15:0]              magnitude_mutant;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(part_rst_n));

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      result <= '0;
    end else if (result_move) begin
      result <= result_next;
    end
  end

  corr_mag #(
    .SUM_BITS (SUM_BITS)
  ) u_mag (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .scan_en     (1'b0),
    .result_move (result_move),
    .result      (result),
    .magnitude   (magnitude)
  );

  corr_mag_mutant #(
    .SUM_BITS (SUM_BITS)
  ) u_mutant (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .scan_en     (1'b0),
    .result_move (result_move),
    .result      (result),
    .magnitude   (magnitude_mutant)
  );

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // The copies share every register but the magnitude's gate, and a stage that its gate holds
  // keeps the value that it would load; these make the claim inductive.
  always_comb begin
    if (reset_done) begin
      assert (u_mag.size_move == u_mutant.size_move);
      assert (u_mag.magnitude_move == u_mutant.magnitude_move);
      assert (u_mag.size_re == u_mutant.size_re && u_mag.size_im == u_mutant.size_im);
      assert (u_mag.size_move || (u_mag.size_re == u_mag.size_re_next && u_mag.size_im == u_mag.size_im_next));
      assert (u_mag.magnitude_move || u_mag.magnitude == u_mag.magnitude_next);
      assert (magnitude == magnitude_mutant);
    end
  end

endmodule
