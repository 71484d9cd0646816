module dwell_maxima #(
  parameter int PARITY  = 1,
  parameter int CHANNEL = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_chan,
  input  logic [63:0] applied_preamble,
  input  logic [9:0]  applied_bin_step,
  input  logic [7:0]  applied_cfar_scale,
  input  logic        dwell_end,
  input  logic [15:0] excess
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
  logic       part_rst_n;
  logic       dwell_parity;
  logic       result_parity;
  logic [3:0] result_chan;
  logic       hold_load;
  logic       dwell_read;
  logic       dwell_write;
  logic [2:0] read_bin;
  logic [2:0] write_bin;

  reset_sync #(.STAGES(2)) u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(part_rst_n));

  corr_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (part_rst_n),
    .scan_en            (1'b0),
    .in_valid           (in_valid),
    .in_chan            (in_chan),
    .dwell_parity       (dwell_parity),
    .applied_preamble   (applied_preamble),
    .applied_bin_step   (applied_bin_step),
    .applied_cfar_scale (applied_cfar_scale),
    .job_capture        (),
    .threshold_load     (),
    .read_start         (),
    .read_active        (),
    .coef_start         (),
    .lane_run           (),
    .tag_move           (),
    .job_cfar_scale     (),
    .lane_bin_step      (),
    .sign_a             (),
    .sign_b             (),
    .sum_first          (),
    .hold_load          (hold_load),
    .hold_shift         (),
    .result_parity      (result_parity),
    .result_chan        (result_chan),
    .dwell_read         (dwell_read),
    .dwell_write        (dwell_write),
    .read_bin           (read_bin),
    .write_bin          (write_bin),
    .corr_done          ()
  );

  corr_dwell u_dwell (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (1'b0),
    .dwell_end     (dwell_end),
    .result_parity (result_parity),
    .result_chan   (result_chan),
    .hold_load     (hold_load),
    .dwell_read    (dwell_read),
    .dwell_write   (dwell_write),
    .read_bin      (read_bin),
    .write_bin     (write_bin),
    .excess        (excess),
    .dwell_parity  (dwell_parity),
    .rpt_valid     (),
    .rpt_chan      (),
    .rpt_metric    ()
  );

  // A maximum is cleared when a dwell of its parity starts. Between a reset and that clear
  // it may be neither reported nor taken into a new maximum.
  logic clear;
  logic reported;
  logic updated;

  assign clear    = u_dwell.dwell_end && (u_dwell.dwell_parity != 1'(PARITY));
  assign reported = u_dwell.report_on && (!u_dwell.dwell_parity == 1'(PARITY))
                 && (u_dwell.report_index == 4'(CHANNEL));
  assign updated  = u_dwell.dwell_write && (u_dwell.result_parity == 1'(PARITY))
                 && (u_dwell.result_chan == 4'(CHANNEL)) && !clear;

  logic reset_done = 1'b0;
  logic stale = 1'b1;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      reset_done <= 1'b1;
      stale      <= 1'b1;
    end else if (clear) begin
      stale <= 1'b0;
    end
  end

  always_comb begin
    if (reset_done && stale) begin
      assert (!reported && !updated);
    end
  end

endmodule
