module bank_window
  import hopacq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ctrl_in_reset,
  input  logic                                ctrl_chz_en,
  input  logic                                req_toggle,
  input  logic                                req_write,
  input  logic [15:0]                         req_addr,
  input  logic [31:0]                         req_wdata,
  input  logic                                chz_running,
  input  logic                                coef_ack,
  input  logic [31:0]                         coef_rdata,
  input  logic                                coef_err,
  input  logic [NUM_PARTITIONS-1:0][31:0]     cfg_rdata,
  input  logic [4:0]                          count_pulse,
  input  logic                                dwell_tick,
  input  logic                                eng_en,
  input  logic                                hold,
  input  logic [3:0]                          leak,
  input  logic [NUM_FAMILIES-1:0][15:0]       rd_metric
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
  logic        core_rst_n;
  logic        init_active;
  logic        bank_req;
  logic        bank_write;
  logic [9:0]  bank_addr;
  logic [31:0] bank_wdata;
  logic        bank_ack;
  logic [31:0] bank_rdata;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));

  regs_core u_regs_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .ctrl_in_reset (ctrl_in_reset),
    .ctrl_chz_en   (ctrl_chz_en),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .core_ready    (),
    .ack_toggle    (),
    .ack_rdata     (),
    .ack_resp      (),
    .init_active   (init_active),
    .chz_running   (chz_running),
    .coef_req      (),
    .coef_write    (),
    .coef_addr     (),
    .coef_wdata    (),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .coef_err      (coef_err),
    .bank_req      (bank_req),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_ack      (bank_ack),
    .bank_rdata    (bank_rdata),
    .cfg_we        (),
    .cfg_addr      (),
    .cfg_wdata     (),
    .cfg_rdata     (cfg_rdata),
    .fe_drop       (count_pulse[0]),
    .rt_drop       (count_pulse[1]),
    .dwell_tick    (count_pulse[2]),
    .retune_issued (count_pulse[3]),
    .frame_dealt   (count_pulse[4])
  );

  hyp_sweep u_sweep (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .bank_ack     (bank_ack),
    .bank_rdata   (bank_rdata),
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

  // no bank request is pending during the initialization sweep, so window_grant need not
  // wait for init_active
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (reset_done) begin
      assert (!(init_active && u_sweep.window_pending));
    end
  end

endmodule
