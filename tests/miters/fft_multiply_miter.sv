module fft_multiply_miter;

  // clock
  (* gclk *) logic step;
  logic clk;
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

  // one reset for both copies, asserted at the start
  logic rst_n;
  logic unit_rst_n;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(unit_rst_n));

  always_comb begin
    if (!started) begin
      assume (!unit_rst_n);
    end
  end

  // both levels of the FFT in both copies
  `include "miter.svh"

  // The cut products, which both copies read, act as a function of the operands: zero for
  // operands of zero, as after reset, and unchanged while the operands are unchanged. The
  // multiplier does both.
  logic [33:0] operands0;
  logic [33:0] operands1;
  logic [33:0] operands0_last;
  logic [33:0] operands1_last;
  logic [31:0] product0_last;
  logic [31:0] product1_last;

  assign operands0 = {2'b00, u_current_level0.operand_a, u_current_level0.operand_w};
  assign operands1 = {u_current_level1.operand_a, u_current_level1.operand_w};

  always_ff @(posedge step) begin
    operands0_last <= operands0;
    operands1_last <= operands1;
    product0_last  <= u_current_level0.product_cut;
    product1_last  <= u_current_level1.product_cut;
  end

  always_comb begin
    if (operands0 == '0) begin
      assume (u_current_level0.product_cut == '0);
    end
    if (operands1 == '0) begin
      assume (u_current_level1.product_cut == '0);
    end
    if (started && operands0 == operands0_last) begin
      assume (u_current_level0.product_cut == product0_last);
    end
    if (started && operands1 == operands1_last) begin
      assume (u_current_level1.product_cut == product1_last);
    end
  end

  // a product behind a closed gate is the product of the operands
  always_comb begin
    assert (u_current_level0.operand_move || u_current_level0.product == u_current_level0.product_cut);
    assert (u_current_level1.operand_move || u_current_level1.product == u_current_level1.product_cut);
  end

endmodule
