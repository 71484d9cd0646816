module corr_ctrl
  import hopacq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_chan,
  input  logic        dwell_parity,
  input  logic [63:0] applied_preamble,
  input  logic [9:0]  applied_bin_step,
  input  logic [7:0]  applied_cfar_scale,
  output logic        job_capture,
  output logic        threshold_load,
  output logic        read_start,
  output logic        read_active,
  output logic        coef_start,
  output logic        lane_run,
  output logic        tag_move,
  output logic [7:0]  job_cfar_scale,
  output logic [9:0]  lane_bin_step,
  output logic        sign_a,
  output logic        sign_b,
  output logic        sum_first,
  output logic        hold_load,
  output logic        hold_shift,
  output logic        result_parity,
  output logic [3:0]  result_chan,
  output logic        dwell_read,
  output logic        dwell_write,
  output logic [2:0]  read_bin,
  output logic [2:0]  write_bin,
  output logic        corr_done
);

  localparam int RESULT_END = 2 * NUM_BINS + 7;

  // wait for the correlation start, 32 cycles after the sample at the port
  logic       wait_active;
  logic [4:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active <= 1'b0;
      wait_count  <= '0;
    end else if (in_valid) begin
      wait_active <= 1'b1;
      wait_count  <= '0;
    end else if (wait_active) begin
      wait_active <= (wait_count != 5'd29);
      wait_count  <= wait_count + 5'd1;
    end
  end

  assign job_capture    = wait_active && (wait_count == 5'd0);
  assign threshold_load = wait_active && (wait_count == 5'd1);
  assign read_start     = wait_active && (wait_count == 5'd29);

  // history reads and accumulation
  logic       corr_active;
  logic [4:0] corr_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_active <= 1'b0;
      corr_count  <= '0;
    end else if (read_start) begin
      corr_active <= 1'b1;
      corr_count  <= '0;
    end else if (corr_active) begin
      corr_active <= (corr_count != 5'd31);
      corr_count  <= corr_count + 5'd1;
    end
  end

  assign read_active = corr_active;
  assign coef_start  = corr_active && (corr_count == 5'd1);
  assign sum_first   = corr_active && (corr_count == 5'd4);
  assign tag_move    = corr_active && (corr_count == 5'd31);

  // sign-off simulates from random state, so these checks wait until the reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // a sample only 31 cycles after the last one arrives in the first read cycle
  samples_apart : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(in_valid && (wait_active || (corr_active && (corr_count == 5'd0)))));

  // lanes run from the phase reset to the last accumulation, four cycles after the reads
  logic [3:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      drain <= {drain[2:0], tag_move};
    end
  end

  assign lane_run = corr_active || (drain != 4'd0);

  // magnitudes and dwell energy updates, one bin every two cycles
  logic       result_active;
  logic [4:0] result_count;
  logic [4:0] read_step;
  logic [4:0] write_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_active <= 1'b0;
      result_count  <= '0;
    end else if (tag_move) begin
      result_active <= 1'b1;
      result_count  <= '0;
    end else if (result_active) begin
      result_active <= (result_count != 5'(RESULT_END));
      result_count  <= result_count + 5'd1;
    end
  end

  assign read_step  = result_count - 5'd6;
  assign write_step = result_count - 5'd9;
  assign read_bin   = read_step[3:1];
  assign write_bin  = write_step[3:1];

  assign hold_load   = result_active && (result_count == 5'd4);
  assign hold_shift  = result_active && !read_step[0] && (read_step[4:1] < 4'(NUM_BINS - 1));
  assign dwell_read  = result_active && !read_step[0] && (read_step[4:1] < 4'(NUM_BINS));
  assign dwell_write = result_active && !write_step[0] && (write_step[4:1] < 4'(NUM_BINS));
  assign corr_done   = result_active && (result_count == 5'(RESULT_END));

  // configuration in force when the sample arrived
  logic        arrival_clk;
  logic        arrival_parity;
  logic [3:0]  arrival_chan;
  logic [63:0] arrival_preamble;
  logic [9:0]  arrival_bin_step;

  clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (job_capture),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_parity    <= 1'b0;
      arrival_chan      <= '0;
      arrival_preamble  <= '0;
      arrival_bin_step  <= '0;
      job_cfar_scale <= '0;
    end else begin
      arrival_parity    <= dwell_parity;
      arrival_chan      <= in_chan;
      arrival_preamble  <= applied_preamble;
      arrival_bin_step  <= applied_bin_step;
      job_cfar_scale <= applied_cfar_scale;
    end
  end

  // lane settings for the running correlation
  logic       lane_clk;
  logic       lane_parity;
  logic [3:0] lane_chan;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (coef_start),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_parity   <= 1'b0;
      lane_chan     <= '0;
      lane_bin_step <= '0;
    end else begin
      lane_parity   <= arrival_parity;
      lane_chan     <= arrival_chan;
      lane_bin_step <= arrival_bin_step;
    end
  end

  // preamble signs, bit k in front during tap k and bit k+32 beside it
  logic [31:0] signs_low;
  logic [31:0] signs_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signs_low  <= '0;
      signs_high <= '0;
    end else if (coef_start) begin
      signs_low  <= arrival_preamble[31:0];
      signs_high <= arrival_preamble[63:32];
    end else begin
      signs_low  <= signs_low >> 1;
      signs_high <= signs_high >> 1;
    end
  end

  assign sign_a = signs_low[0];
  assign sign_b = signs_high[0];

  // channel and dwell of the results in the magnitude unit
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (tag_move),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_parity <= 1'b0;
      result_chan   <= '0;
    end else begin
      result_parity <= lane_parity;
      result_chan   <= lane_chan;
    end
  end

endmodule
