module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate stays open while the reset is asserted. A simulator applies an asynchronous reset to a
  // register only on its clock or on the reset's edge, and a reset that is low from power-up has no
  // edge, so a register behind a closed gate would keep its power-up value there. Silicon resets it
  // at the level either way.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
