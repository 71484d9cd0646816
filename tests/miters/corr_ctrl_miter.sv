module corr_ctrl_miter;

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

  // both copies
  `include "miter.svh"

  // The signs are loaded in the second cycle of a run and shift once in every later cycle of
  // lane_run, so their upper bits are zero in step with corr_count and drain, and all of them are
  // zero outside lane_run, where only the reference still shifts them.
  logic [5:0] cleared;

  always_comb begin
    if (u_current.corr_active) begin
      cleared = (u_current.corr_count >= 5'd2) ? 6'(u_current.corr_count) - 6'd2 : 6'd0;
    end else if (u_current.drain[0]) begin
      cleared = 6'd30;
    end else if (u_current.drain[1]) begin
      cleared = 6'd31;
    end else begin
      cleared = 6'd32;
    end
  end

  always_comb begin
    assert ((u_current.signs_low >> (6'd32 - cleared)) == '0);
    assert ((u_current.signs_high >> (6'd32 - cleared)) == '0);
  end

endmodule
