module smp_in_gates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_chan,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        read_start,
  input  logic        read_active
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

  // design, every input free
  logic unit_rst_n;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(unit_rst_n));

  smp_in u_unit (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (1'b0),
    .smp_valid   (smp_valid),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .read_start  (read_start),
    .read_active (read_active),
    .init_done   (),
    .in_valid    (),
    .in_chan     (),
    .in_i        (),
    .in_q        (),
    .tap_a       (),
    .tap_b       ()
  );

endmodule
