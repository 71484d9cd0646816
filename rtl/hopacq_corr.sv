module hopacq_corr
  import hopacq_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_chan,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        dwell_end,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        rpt_valid,
  output logic [3:0]  rpt_chan,
  output logic [15:0] rpt_metric,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // 64 taps of at most 32768 * 180 stay below 2^29, so 30 bits hold every sum exactly
  localparam int SUM_BITS = 30;

  // reset pipeline
  logic part_rst_n;

  reset_sync #(
    .STAGES (2)
  ) u_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (part_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // dwell end port register
  logic dwell_end_q;

  always_ff @(posedge clk_core or negedge part_rst_n) begin
    if (!part_rst_n) begin
      dwell_end_q <= 1'b0;
    end else begin
      dwell_end_q <= dwell_end;
    end
  end

  // sample history
  logic        init_done;
  logic        in_valid;
  logic [3:0]  in_chan;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [31:0] tap_a;
  logic [31:0] tap_b;
  logic        read_start;
  logic        read_active;

  smp_in u_smp_in (
    .clk         (clk_core),
    .rst_n       (part_rst_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .read_start  (read_start),
    .read_active (read_active),
    .init_done   (init_done),
    .in_valid    (in_valid),
    .in_chan     (in_chan),
    .in_i        (in_i),
    .in_q        (in_q),
    .tap_a       (tap_a),
    .tap_b       (tap_b)
  );

  // configuration
  logic [63:0] applied_preamble;
  logic [9:0]  applied_bin_step;
  logic [7:0]  applied_cfar_scale;
  logic        corr_done;

  corr_cfg u_corr_cfg (
    .clk                (clk_core),
    .rst_n              (part_rst_n),
    .scan_en            (scan_en),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .dwell_end          (dwell_end_q),
    .corr_done          (corr_done),
    .init_done          (init_done),
    .applied_preamble   (applied_preamble),
    .applied_bin_step   (applied_bin_step),
    .applied_cfar_scale (applied_cfar_scale)
  );

  // sequencing
  logic       dwell_parity;
  logic       job_capture;
  logic       threshold_load;
  logic       coef_start;
  logic       lane_run;
  logic       tag_move;
  logic [7:0] job_cfar_scale;
  logic [9:0] lane_bin_step;
  logic       sign_a;
  logic       sign_b;
  logic       sum_first;
  logic       hold_load;
  logic       hold_shift;
  logic       result_parity;
  logic [3:0] result_chan;
  logic       dwell_read;
  logic       dwell_write;
  logic [2:0] read_bin;
  logic [2:0] write_bin;

  corr_ctrl u_corr_ctrl (
    .clk                (clk_core),
    .rst_n              (part_rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_chan            (in_chan),
    .dwell_parity       (dwell_parity),
    .applied_preamble   (applied_preamble),
    .applied_bin_step   (applied_bin_step),
    .applied_cfar_scale (applied_cfar_scale),
    .job_capture        (job_capture),
    .threshold_load     (threshold_load),
    .read_start         (read_start),
    .read_active        (read_active),
    .coef_start         (coef_start),
    .lane_run           (lane_run),
    .tag_move           (tag_move),
    .job_cfar_scale     (job_cfar_scale),
    .lane_bin_step      (lane_bin_step),
    .sign_a             (sign_a),
    .sign_b             (sign_b),
    .sum_first          (sum_first),
    .hold_load          (hold_load),
    .hold_shift         (hold_shift),
    .result_parity      (result_parity),
    .result_chan        (result_chan),
    .dwell_read         (dwell_read),
    .dwell_write        (dwell_write),
    .read_bin           (read_bin),
    .write_bin          (write_bin),
    .corr_done          (corr_done)
  );

  // correlation lanes, chained towards the magnitude unit
  logic [NUM_BINS:0][1:0][SUM_BITS-1:0] chain;

  assign chain[NUM_BINS] = '0;

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_lane
    corr_lane #(
      .BIN      (b),
      .SUM_BITS (SUM_BITS)
    ) u_lane (
      .clk         (clk_core),
      .rst_n       (part_rst_n),
      .scan_en     (scan_en),
      .lane_run    (lane_run),
      .bin_step    (lane_bin_step),
      .phase_clear (coef_start),
      .sign_a      (sign_a),
      .sign_b      (sign_b),
      .tap_a       (tap_a),
      .tap_b       (tap_b),
      .sum_first   (sum_first),
      .hold_load   (hold_load),
      .hold_shift  (hold_shift),
      .hold_in     (chain[b+1]),
      .hold_out    (chain[b])
    );
  end

  // magnitude and threshold
  logic [15:0] magnitude;
  logic [15:0] excess;

  corr_mag #(
    .SUM_BITS (SUM_BITS)
  ) u_corr_mag (
    .clk         (clk_core),
    .rst_n       (part_rst_n),
    .scan_en     (scan_en),
    .result_move (hold_load | hold_shift),
    .result      (chain[0]),
    .magnitude   (magnitude)
  );

  corr_cfar u_corr_cfar (
    .clk            (clk_core),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .in_chan        (in_chan),
    .in_i           (in_i),
    .in_q           (in_q),
    .job_capture    (job_capture),
    .threshold_load (threshold_load),
    .coef_start     (coef_start),
    .tag_move       (tag_move),
    .job_cfar_scale (job_cfar_scale),
    .magnitude      (magnitude),
    .excess         (excess)
  );

  // dwell metrics and reports
  corr_dwell u_corr_dwell (
    .clk           (clk_core),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .dwell_end     (dwell_end_q),
    .result_parity (result_parity),
    .result_chan   (result_chan),
    .hold_load     (hold_load),
    .dwell_read    (dwell_read),
    .dwell_write   (dwell_write),
    .read_bin      (read_bin),
    .write_bin     (write_bin),
    .excess        (excess),
    .dwell_parity  (dwell_parity),
    .rpt_valid     (rpt_valid),
    .rpt_chan      (rpt_chan),
    .rpt_metric    (rpt_metric)
  );

endmodule
