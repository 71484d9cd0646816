module hopacq_corr_gates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_chan,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        dwell_end,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata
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

  // the partition with its own reset pipeline, every port free and scan off
  hopacq_corr u_corr (
    .clk_core   (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_chan   (smp_chan),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .dwell_end  (dwell_end),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (),
    .rpt_valid  (),
    .rpt_chan   (),
    .rpt_metric (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

endmodule
