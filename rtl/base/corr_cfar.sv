module corr_cfar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  in_chan,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        job_capture,
  input  logic        threshold_load,
  input  logic        coef_start,
  input  logic        tag_move,
  input  logic [7:0]  job_cfar_scale,
  input  logic [15:0] magnitude,
  output logic [15:0] excess
);

  // sample level (|yi| + |yq|) >> 1, shifted by 3 more for the update
  logic [15:0] size_i;
  logic [15:0] size_q;
  logic [16:0] size_sum;
  logic [12:0] level;

  assign size_i   = in_i[15] ? 16'(-in_i) : in_i;
  assign size_q   = in_q[15] ? 16'(-in_q) : in_q;
  assign size_sum = {1'b0, size_i} + {1'b0, size_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= 13'(size_sum >> 4);
    end
  end

  // energy estimates, updated in the cycle after arrival
  logic [15:0][15:0] energy;
  logic [15:0]       energy_old;
  logic [15:0]       energy_new;
  logic [15:0]       energy_next;

  assign energy_old = energy[in_chan];
  assign energy_new = energy_old - (energy_old >> 3) + 16'(level);

  for (genvar c = 0; c < 16; c++) begin : g_energy
    logic energy_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (job_capture && (in_chan == 4'(c))),
      .scan_en   (scan_en),
      .gated_clk (energy_clk)
    );

    logic [15:0] value;

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= energy_new;
      end
    end

    assign energy[c] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_next <= '0;
    end else begin
      energy_next <= energy_new;
    end
  end

  // threshold, carried along with its sample to the magnitude unit
  logic [23:0] scaled;
  logic [19:0] shifted;
  logic [15:0] threshold_new;
  logic [15:0] threshold_pending;
  logic [15:0] threshold_active;
  logic [15:0] threshold;
  logic        pending_clk;
  logic        active_clk;
  logic        threshold_clk;

  assign scaled        = energy_next * job_cfar_scale;
  assign shifted       = 20'(scaled >> 4);
  assign threshold_new = (shifted[19:16] != 4'd0) ? 16'hFFFF : shifted[15:0];

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (threshold_load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (coef_start),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (tag_move),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_pending <= '0;
    end else begin
      threshold_pending <= threshold_new;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_active <= '0;
    end else begin
      threshold_active <= threshold_pending;
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= threshold_active;
    end
  end

  // excess of the magnitude over the threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess <= '0;
    end else if (magnitude > threshold) begin
      excess <= magnitude - threshold;
    end else begin
      excess <= '0;
    end
  end

endmodule
