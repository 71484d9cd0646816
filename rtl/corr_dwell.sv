module corr_dwell
  import hopacq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dwell_end,
  input  logic        result_parity,
  input  logic [3:0]  result_chan,
  input  logic        hold_load,
  input  logic        dwell_read,
  input  logic        dwell_write,
  input  logic [2:0]  read_bin,
  input  logic [2:0]  write_bin,
  input  logic [15:0] excess,
  output logic        dwell_parity,
  output logic        rpt_valid,
  output logic [3:0]  rpt_chan,
  output logic [15:0] rpt_metric
);

  localparam int REPORT_FIRST = REPORT_OFFSET - 2;
  localparam int REPORT_LAST  = REPORT_FIRST + 15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_parity <= 1'b0;
    end else if (dwell_end) begin
      dwell_parity <= !dwell_parity;
    end
  end

  // frames of each dwell dealt whole to the partition, counted at channel 15's correlations and
  // saturating at 63: a correlation counts once 63 of them came before it, so that its 64 samples
  // all belong to its dwell and a channel's metric holds no sample of the hop before
  logic [1:0][5:0] frames;
  logic [5:0]      frames_now;
  logic            counted;

  assign frames_now = frames[result_parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames  <= '0;
      counted <= 1'b0;
    end else begin
      if (dwell_end) begin
        frames[!dwell_parity] <= '0;
      end
      if (hold_load) begin
        if ((result_chan == 4'd15) && (frames_now != 6'd63)) begin
          frames[result_parity] <= frames_now + 6'd1;
        end
        counted <= (frames_now == 6'd63);
      end
    end
  end

  // first counted correlation of a channel in a dwell reads zero
  logic [1:0][15:0] fresh_flags;
  logic             fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_flags <= '1;
      fresh       <= 1'b0;
    end else begin
      if (dwell_end) begin
        fresh_flags[!dwell_parity] <= '1;
      end
      if (hold_load && (frames_now == 6'd63)) begin
        fresh_flags[result_parity][result_chan] <= 1'b0;
        fresh                                   <= fresh_flags[result_parity][result_chan];
      end
    end
  end

  // dwell energy, read, added and written back once per bin
  logic [7:0]  ram_addr;
  logic [15:0] ram_rdata;
  logic [15:0] previous;
  logic [16:0] sum;
  logic [15:0] total;

  assign ram_addr = {result_parity, result_chan, dwell_write ? write_bin : read_bin};

  sram_1p_256x16 u_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .read  (dwell_read && counted && !fresh),
    .write (dwell_write && counted),
    .addr  (ram_addr),
    .wdata (total),
    .rdata (ram_rdata)
  );

  assign previous = fresh ? 16'd0 : ram_rdata;
  assign sum      = {1'b0, previous} + {1'b0, excess};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

  // running maximum over the bins, one set of 16 per dwell parity
  logic [1:0][15:0][15:0] maxima;
  logic [15:0]            current;
  logic [15:0]            larger;

  assign current = maxima[result_parity][result_chan];
  assign larger  = (total > current) ? total : current;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic clear;

    assign clear = dwell_end && (dwell_parity != 1'(p));

    for (genvar c = 0; c < 16; c++) begin : g_chan
      logic maximum_clk;

      clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (clear || (dwell_write && counted && (result_parity == 1'(p)) && (result_chan == 4'(c)))),
        .scan_en   (scan_en),
        .gated_clk (maximum_clk)
      );

      logic [15:0] value;

      always_ff @(posedge maximum_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear) begin
          value <= '0;
        end else begin
          value <= larger;
        end
      end

      assign maxima[p][c] = value;
    end
  end

  // report of the ending dwell, channel 0 first
  logic [7:0] report_timer;
  logic       report_on;
  logic [3:0] report_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_timer <= '0;
    end else if (dwell_end) begin
      report_timer <= 8'd1;
    end else if (report_timer == 8'(REPORT_LAST)) begin
      report_timer <= '0;
    end else if (report_timer != 8'd0) begin
      report_timer <= report_timer + 8'd1;
    end
  end

  assign report_on    = (report_timer >= 8'(REPORT_FIRST));
  assign report_index = 4'(report_timer - 8'(REPORT_FIRST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid  <= 1'b0;
      rpt_chan   <= '0;
      rpt_metric <= '0;
    end else if (report_on) begin
      rpt_valid  <= 1'b1;
      rpt_chan   <= report_index;
      rpt_metric <= maxima[!dwell_parity][report_index];
    end else begin
      rpt_valid  <= 1'b0;
      rpt_chan   <= '0;
      rpt_metric <= '0;
    end
  end

endmodule
