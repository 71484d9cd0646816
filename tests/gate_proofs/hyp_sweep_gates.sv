module hyp_sweep_gates
  import hopacq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          init_active,
  input  logic                          dwell_tick,
  input  logic                          chz_running,
  input  logic                          eng_en,
  input  logic                          hold,
  input  logic [3:0]                    leak,
  input  logic                          bank_req,
  input  logic                          bank_write,
  input  logic [9:0]                    bank_addr,
  input  logic [31:0]                   bank_wdata,
  input  logic [NUM_FAMILIES-1:0][15:0] rd_metric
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

  hyp_sweep u_unit (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (1'b0),
    .init_active  (init_active),
    .dwell_tick   (dwell_tick),
    .chz_running  (chz_running),
    .eng_en       (eng_en),
    .hold         (hold),
    .leak         (leak),
    .bank_req     (bank_req),
    .bank_write   (bank_write),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_ack     (),
    .bank_rdata   (),
    .rd_chan      (),
    .rd_metric    (rd_metric),
    .cand_valid   (),
    .cand_first   (),
    .cand_last    (),
    .cand_hop     (),
    .cand_score   (),
    .cand_next_ch (),
    .sweep_clear  (),
    .sweep_active (),
    .held         ()
  );

endmodule
