module smp_in_miter;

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

  // read_active_q is set exactly when a bank's read registers are, and taps behind a closed gate
  // hold the read data of tap_bank, which the reference's taps load again
  logic [3:0] bank_read_a;
  logic [3:0] bank_read_b;

  assign bank_read_a = {u_current.u_bank3.a_read_q, u_current.u_bank2.a_read_q,
                        u_current.u_bank1.a_read_q, u_current.u_bank0.a_read_q};
  assign bank_read_b = {u_current.u_bank3.b_read_q, u_current.u_bank2.b_read_q,
                        u_current.u_bank1.b_read_q, u_current.u_bank0.b_read_q};

  always_comb begin
    assert (bank_read_b == bank_read_a);
    assert (u_current.read_active_q == (bank_read_a != '0));
    if (!u_current.tap_move) begin
      assert (u_current.tap_a == u_current.bank_rdata_a[u_current.tap_bank]);
      assert (u_current.tap_b == u_current.bank_rdata_b[u_current.tap_bank]);
    end
  end

endmodule
