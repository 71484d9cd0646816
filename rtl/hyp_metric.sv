module hyp_metric
  import hopacq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_PARTITIONS-1:0]             rpt_valid,
  input  logic [NUM_PARTITIONS-1:0][3:0]        rpt_chan,
  input  logic [NUM_PARTITIONS-1:0][15:0]       rpt_metric,
  input  logic [NUM_FAMILIES-1:0][5:0]          rd_chan,
  output logic [NUM_FAMILIES-1:0][15:0]         rd_metric
);

  // report buses, registered at the partition edge
  logic [NUM_PARTITIONS-1:0]       report_valid;
  logic [NUM_PARTITIONS-1:0][3:0]  report_chan;
  logic [NUM_PARTITIONS-1:0][15:0] report_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid  <= '0;
      report_chan   <= '0;
      report_metric <= '0;
    end else begin
      report_valid  <= rpt_valid;
      report_chan   <= rpt_chan;
      report_metric <= rpt_metric;
    end
  end

  // metric file
  logic [NUM_CHANNELS-1:0][15:0] metric;

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_partition
    for (genvar c = 0; c < CHANNELS_PER_PARTITION; c++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (report_valid[p] && report_chan[p] == 4'(c)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          metric[CHANNELS_PER_PARTITION*p + c] <= '0;
        end else begin
          metric[CHANNELS_PER_PARTITION*p + c] <= report_metric[p];
        end
      end
    end
  end

  // read ports, one per family
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_metric <= '0;
    end else begin
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        rd_metric[f] <= metric[rd_chan[f]];
      end
    end
  end

endmodule
