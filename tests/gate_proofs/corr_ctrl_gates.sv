module corr_ctrl_gates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_chan,
  input  logic        dwell_parity,
  input  logic [63:0] applied_preamble,
  input  logic [9:0]  applied_bin_step,
  input  logic [7:0]  applied_cfar_scale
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

  corr_ctrl u_unit (
    .clk                (clk),
    .rst_n              (unit_rst_n),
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
    .hold_load          (),
    .hold_shift         (),
    .result_parity      (),
    .result_chan        (),
    .dwell_read         (),
    .dwell_write        (),
    .read_bin           (),
    .write_bin          (),
    .corr_done          ()
  );

endmodule
