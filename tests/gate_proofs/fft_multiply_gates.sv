module fft_multiply_gates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  clear,
  input  logic [1:0]  in_valid,
  input  logic [15:0] in_re0,
  input  logic [15:0] in_im0,
  input  logic [17:0] in_re1,
  input  logic [17:0] in_im1,
  input  logic [31:0] product0,
  input  logic [31:0] product1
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

  // both levels of the FFT, every input free, each with its product cut to a harness input
  logic unit_rst_n;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(unit_rst_n));

  fft_multiply #(
    .LEVEL (0),
    .WIDTH (16)
  ) u_level0 (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (1'b0),
    .product_cut (product0),
    .clear       (clear[0]),
    .in_valid    (in_valid[0]),
    .in_re       (in_re0),
    .in_im       (in_im0),
    .out_valid   (),
    .out_re      (),
    .out_im      ()
  );

  fft_multiply #(
    .LEVEL (1),
    .WIDTH (18)
  ) u_level1 (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (1'b0),
    .product_cut (product1),
    .clear       (clear[1]),
    .in_valid    (in_valid[1]),
    .in_re       (in_re1),
    .in_im       (in_im1),
    .out_valid   (),
    .out_re      (),
    .out_im      ()
  );

  // The cut products act as a function of the operands: zero for operands of zero, as after
  // reset, and unchanged while the operands are unchanged. The multiplier does both.
  logic [33:0] operands0;
  logic [33:0] operands1;
  logic [33:0] operands0_last;
  logic [33:0] operands1_last;
  logic [31:0] product0_last;
  logic [31:0] product1_last;

  assign operands0 = {2'b00, u_level0.operand_a, u_level0.operand_w};
  assign operands1 = {u_level1.operand_a, u_level1.operand_w};

  always_ff @(posedge step) begin
    operands0_last <= operands0;
    operands1_last <= operands1;
    product0_last  <= product0;
    product1_last  <= product1;
  end

  always_comb begin
    if (operands0 == '0) begin
      assume (product0 == '0);
    end
    if (operands1 == '0) begin
      assume (product1 == '0);
    end
    if (started && operands0 == operands0_last) begin
      assume (product0 == product0_last);
    end
    if (started && operands1 == operands1_last) begin
      assume (product1 == product1_last);
    end
  end

endmodule
