module hopacq
  import hopacq_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ctrl,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,

  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,

  output logic        rt_valid,
  output logic [31:0] rt_data,
  input  logic        rt_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // resets
  logic core_rst_n;
  logic ctrl_rst_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_ctrl (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n),
    .scan_mode (scan_mode),
    .rst_out_n (ctrl_rst_n)
  );

  // register block, control side
  logic        ctrl_in_reset;
  logic        ctrl_chz_en;
  logic        ctrl_eng_en;
  logic        ctrl_hold;
  logic [11:0] ctrl_dwell_len;
  logic [3:0]  ctrl_leak;
  logic [25:0] ctrl_accept_thr;
  logic [25:0] ctrl_reject_thr;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        core_ready;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [1:0]  ack_resp;
  logic        chz_running;
  logic        held;
  logic        sweep_active;
  logic        rt_busy;

  regs u_regs (
    .clk             (clk_ctrl),
    .rst_n           (ctrl_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .ctrl_in_reset   (ctrl_in_reset),
    .ctrl_chz_en     (ctrl_chz_en),
    .ctrl_eng_en     (ctrl_eng_en),
    .ctrl_hold       (ctrl_hold),
    .ctrl_dwell_len  (ctrl_dwell_len),
    .ctrl_leak       (ctrl_leak),
    .ctrl_accept_thr (ctrl_accept_thr),
    .ctrl_reject_thr (ctrl_reject_thr),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .core_ready      (core_ready),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_resp        (ack_resp),
    .chz_running     (chz_running),
    .held            (held),
    .sweep_active    (sweep_active),
    .rt_busy         (rt_busy)
  );

  // register block, core side
  logic        init_active;
  logic        coef_req;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic        coef_err;
  logic        bank_req;
  logic        bank_write;
  logic [9:0]  bank_addr;
  logic [31:0] bank_wdata;
  logic        bank_ack;
  logic [31:0] bank_rdata;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [NUM_PARTITIONS-1:0][31:0] cfg_rdata;
  logic        fe_drop;
  logic        rt_drop;
  logic        dwell_tick;
  logic        cmd_valid;
  logic        frame_dealt;

  regs_core u_regs_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ctrl_in_reset (ctrl_in_reset),
    .ctrl_chz_en   (ctrl_chz_en),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .core_ready    (core_ready),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_resp      (ack_resp),
    .init_active   (init_active),
    .chz_running   (chz_running),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .coef_err      (coef_err),
    .bank_req      (bank_req),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_ack      (bank_ack),
    .bank_rdata    (bank_rdata),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .fe_drop       (fe_drop),
    .rt_drop       (rt_drop),
    .dwell_tick    (dwell_tick),
    .retune_issued (cmd_valid),
    .frame_dealt   (frame_dealt)
  );

  // front end and channelizer
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        chz_clear;
  logic        pfb_valid;
  logic [15:0] pfb_i;
  logic [15:0] pfb_q;
  logic        fft_valid;
  logic [17:0] fft_i;
  logic [17:0] fft_q;

  fe_in u_fe_in (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .fe_valid    (fe_valid),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .chz_running (chz_running),
    .out_valid   (in_valid),
    .out_i       (in_i),
    .out_q       (in_q),
    .drop        (fe_drop)
  );

  chz_pfb u_chz_pfb (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .init_active (init_active),
    .chz_en      (ctrl_chz_en),
    .chz_running (chz_running),
    .chz_clear   (chz_clear),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_valid   (pfb_valid),
    .out_i       (pfb_i),
    .out_q       (pfb_q),
    .coef_req    (coef_req),
    .coef_write  (coef_write),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_ack    (coef_ack),
    .coef_rdata  (coef_rdata),
    .coef_err    (coef_err)
  );

  chz_fft u_chz_fft (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (chz_clear),
    .in_valid  (pfb_valid),
    .in_i      (pfb_i),
    .in_q      (pfb_q),
    .out_valid (fft_valid),
    .out_i     (fft_i),
    .out_q     (fft_q)
  );

  // sample distribution to the partitions
  logic [NUM_PARTITIONS-1:0] smp_valid;
  logic [NUM_PARTITIONS-1:0][3:0] smp_chan;
  logic [NUM_PARTITIONS-1:0][15:0] smp_i;
  logic [NUM_PARTITIONS-1:0][15:0] smp_q;

  chz_reorder u_chz_reorder (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (chz_clear),
    .in_valid    (fft_valid),
    .in_i        (fft_i),
    .in_q        (fft_q),
    .smp_valid   (smp_valid),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .frame_dealt (frame_dealt)
  );

  logic dwell_end;

  dwell_timer u_dwell_timer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .clear       (chz_clear),
    .dwell_len   (ctrl_dwell_len),
    .frame_dealt (frame_dealt),
    .dwell_end   (dwell_end),
    .dwell_tick  (dwell_tick)
  );

  // configuration broadcast, registered at the partition edge
  logic        part_cfg_we;
  logic [5:0]  part_cfg_addr;
  logic [31:0] part_cfg_wdata;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_cfg_we    <= 1'b0;
      part_cfg_addr  <= '0;
      part_cfg_wdata <= '0;
    end else begin
      part_cfg_we    <= cfg_we;
      part_cfg_addr  <= cfg_addr;
      part_cfg_wdata <= cfg_wdata;
    end
  end

  // correlator partitions
  logic [NUM_PARTITIONS-1:0] rpt_valid;
  logic [NUM_PARTITIONS-1:0][3:0] rpt_chan;
  logic [NUM_PARTITIONS-1:0][15:0] rpt_metric;

  hopacq_corr u_corr0 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[0]),
    .smp_chan   (smp_chan[0]),
    .smp_i      (smp_i[0]),
    .smp_q      (smp_q[0]),
    .dwell_end  (dwell_end),
    .cfg_we     (part_cfg_we),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .rpt_valid  (rpt_valid[0]),
    .rpt_chan   (rpt_chan[0]),
    .rpt_metric (rpt_metric[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  hopacq_corr u_corr1 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[1]),
    .smp_chan   (smp_chan[1]),
    .smp_i      (smp_i[1]),
    .smp_q      (smp_q[1]),
    .dwell_end  (dwell_end),
    .cfg_we     (part_cfg_we),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .rpt_valid  (rpt_valid[1]),
    .rpt_chan   (rpt_chan[1]),
    .rpt_metric (rpt_metric[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  hopacq_corr u_corr2 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[2]),
    .smp_chan   (smp_chan[2]),
    .smp_i      (smp_i[2]),
    .smp_q      (smp_q[2]),
    .dwell_end  (dwell_end),
    .cfg_we     (part_cfg_we),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .rpt_valid  (rpt_valid[2]),
    .rpt_chan   (rpt_chan[2]),
    .rpt_metric (rpt_metric[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  hopacq_corr u_corr3 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid[3]),
    .smp_chan   (smp_chan[3]),
    .smp_i      (smp_i[3]),
    .smp_q      (smp_q[3]),
    .dwell_end  (dwell_end),
    .cfg_we     (part_cfg_we),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .rpt_valid  (rpt_valid[3]),
    .rpt_chan   (rpt_chan[3]),
    .rpt_metric (rpt_metric[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  // hypothesis engine
  logic [NUM_FAMILIES-1:0][5:0] rd_chan;
  logic [NUM_FAMILIES-1:0][15:0] rd_metric;
  logic        cand_valid;
  logic        cand_first;
  logic        cand_last;
  logic [7:0]  cand_hop;
  logic [NUM_FAMILIES-1:0][25:0] cand_score;
  logic [NUM_FAMILIES-1:0][5:0] cand_next_ch;
  logic        sweep_clear;
  logic        list_valid;
  logic [RANK_DEPTH-1:0] list_used;
  logic [RANK_DEPTH-1:0] list_accept;
  logic [RANK_DEPTH-1:0][1:0] list_family;
  logic [RANK_DEPTH-1:0][7:0] list_hop;
  logic [RANK_DEPTH-1:0][25:0] list_score;
  logic [RANK_DEPTH-1:0][5:0] list_next_ch;
  logic [31:0] cmd_data;

  hyp_metric u_hyp_metric (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid),
    .rpt_chan   (rpt_chan),
    .rpt_metric (rpt_metric),
    .rd_chan    (rd_chan),
    .rd_metric  (rd_metric)
  );

  hyp_sweep u_hyp_sweep (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_active  (init_active),
    .dwell_tick   (dwell_tick),
    .chz_running  (chz_running),
    .eng_en       (ctrl_eng_en),
    .hold         (ctrl_hold),
    .leak         (ctrl_leak),
    .bank_req     (bank_req),
    .bank_write   (bank_write),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_ack     (bank_ack),
    .bank_rdata   (bank_rdata),
    .rd_chan      (rd_chan),
    .rd_metric    (rd_metric),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_hop     (cand_hop),
    .cand_score   (cand_score),
    .cand_next_ch (cand_next_ch),
    .sweep_clear  (sweep_clear),
    .sweep_active (sweep_active),
    .held         (held)
  );

  hyp_rank u_hyp_rank (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .accept_thr   (ctrl_accept_thr),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_hop     (cand_hop),
    .cand_score   (cand_score),
    .cand_next_ch (cand_next_ch),
    .list_valid   (list_valid),
    .list_used    (list_used),
    .list_accept  (list_accept),
    .list_family  (list_family),
    .list_hop     (list_hop),
    .list_score   (list_score),
    .list_next_ch (list_next_ch)
  );

  hyp_seqtest u_hyp_seqtest (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .reject_thr   (ctrl_reject_thr),
    .sweep_clear  (sweep_clear),
    .cand_valid   (cand_valid),
    .cand_hop     (cand_hop),
    .cand_score   (cand_score),
    .list_valid   (list_valid),
    .list_used    (list_used),
    .list_accept  (list_accept),
    .list_family  (list_family),
    .list_hop     (list_hop),
    .list_score   (list_score),
    .list_next_ch (list_next_ch),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data)
  );

  rt_out u_rt_out (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .rt_valid  (rt_valid),
    .rt_data   (rt_data),
    .rt_ready  (rt_ready),
    .drop      (rt_drop),
    .busy      (rt_busy)
  );

  // top chains are stitched after placement
  assign scan_out[7:0] = 8'd0;

endmodule
