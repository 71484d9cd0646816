module hyp_sweep
  import hopacq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    init_active,
  input  logic                                    dwell_tick,
  input  logic                                    chz_running,
  input  logic                                    eng_en,
  input  logic                                    hold,
  input  logic [3:0]                              leak,
  input  logic                                    bank_req,
  input  logic                                    bank_write,
  input  logic [9:0]                              bank_addr,
  input  logic [31:0]                             bank_wdata,
  output logic                                    bank_ack,
  output logic [31:0]                             bank_rdata,
  output logic [NUM_FAMILIES-1:0][5:0]            rd_chan,
  input  logic [NUM_FAMILIES-1:0][15:0]           rd_metric,
  output logic                                    cand_valid,
  output logic                                    cand_first,
  output logic                                    cand_last,
  output logic [7:0]                              cand_hop,
  output logic [NUM_FAMILIES-1:0][SCORE_BITS-1:0] cand_score,
  output logic [NUM_FAMILIES-1:0][5:0]            cand_next_ch,
  output logic                                    sweep_clear,
  output logic                                    sweep_active,
  output logic                                    held
);

  // The last report leaves the partitions REPORT_OFFSET + 15 cycles after
  // dwell_tick and is written into the metric file two cycles later. The
  // first metric read must follow that write, and a bank word reaches the
  // metric read three cycles after its address, so word 0 is read 142 cycles
  // after dwell_tick.
  localparam int METRIC_READ_START = REPORT_OFFSET + CHANNELS_PER_PARTITION + 1;
  localparam int BANK_READ_START = METRIC_READ_START - 3;
  localparam logic [7:0] LEAD_LOAD = 8'(HOPS_PER_FAMILY + 1 - BANK_READ_START);
  localparam logic [31:0] SCORE_MASK = 32'((64'd1 << SCORE_BITS) - 1);

  // dwell schedule
  logic sweep_start;
  logic skipped;
  logic clear_mode;
  logic sweep_done;

  assign sweep_start = dwell_tick & ~hold & eng_en & chz_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped    <= 1'b0;
      clear_mode <= 1'b0;
    end else if (dwell_tick) begin
      if (hold) begin
        skipped <= 1'b1;
      end else if (sweep_start) begin
        skipped    <= 1'b0;
        clear_mode <= skipped;
      end
    end
  end

  // status flops feed the control domain, so they are reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (dwell_tick) begin
      held <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (sweep_done) begin
      sweep_active <= 1'b0;
    end
  end

  // lead and read address counter, also the init address
  logic       sweep_wait;
  logic       read_active;
  logic [7:0] hop_addr;
  logic       hop_last;

  assign hop_last = hop_addr == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_wait  <= 1'b0;
      read_active <= 1'b0;
    end else begin
      sweep_wait  <= sweep_start | (sweep_wait & ~hop_last);
      read_active <= (sweep_wait & hop_last) | (read_active & ~hop_last);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_addr <= '0;
    end else if (sweep_start) begin
      hop_addr <= LEAD_LOAD;
    end else if (init_active | sweep_wait | read_active) begin
      hop_addr <= hop_addr + 8'd1;
    end
  end

  // stage 1 macro output, 2 wrapper register, 3 transport register and
  // metric read, 4 update, 5 candidate and write-behind
  logic [5:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:1], read_active};
    end
  end

  assign sweep_done = stage[5] & ~stage[4];

  // bank window
  // The register block holds bank_write, bank_addr and bank_wdata from
  // bank_req until bank_ack, so only the request itself is kept here.
  logic       window_pending;
  logic       window_grant;
  logic [3:1] window_read;

  assign window_grant = window_pending & ~sweep_active & ~init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
    end else if (bank_req) begin
      window_pending <= 1'b1;
    end else if (window_grant) begin
      window_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= '0;
    end else begin
      window_read <= {window_read[2:1], window_grant & ~bank_write};
    end
  end

  // bank ports
  logic [NUM_FAMILIES-1:0]       a_read;
  logic [7:0]                    a_addr;
  logic [NUM_FAMILIES-1:0][31:0] a_rdata;
  logic [NUM_FAMILIES-1:0]       b_write;
  logic [7:0]                    b_addr;
  logic [NUM_FAMILIES-1:0][31:0] b_wdata;
  logic [31:0]                   b_mask;
  logic [NUM_FAMILIES-1:0]       window_bank;

  always_comb begin
    a_addr = read_active ? hop_addr : bank_addr[7:0];
    if (init_active) begin
      b_addr = hop_addr;
      b_mask = '1;
    end else if (stage[5]) begin
      b_addr = cand_hop + 8'd1;
      b_mask = SCORE_MASK;
    end else begin
      b_addr = bank_addr[7:0];
      b_mask = '1;
    end
    for (int f = 0; f < NUM_FAMILIES; f++) begin
      window_bank[f] = window_grant && bank_addr[9:8] == 2'(f);
      a_read[f]      = read_active | (window_bank[f] & ~bank_write);
      b_write[f]     = init_active | stage[5] | (window_bank[f] & bank_write);
      if (init_active) begin
        b_wdata[f] = '0;
      end else if (stage[5]) begin
        b_wdata[f] = 32'(cand_score[f]);
      end else begin
        b_wdata[f] = bank_wdata;
      end
    end
  end

  sram_2p_256x32 u_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (a_read[0]),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[0]),
    .b_read  (1'b0),
    .b_write (b_write[0]),
    .b_addr  (b_addr),
    .b_wdata (b_wdata[0]),
    .b_mask  (b_mask),
    .b_rdata ()
  );

  sram_2p_256x32 u_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (a_read[1]),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[1]),
    .b_read  (1'b0),
    .b_write (b_write[1]),
    .b_addr  (b_addr),
    .b_wdata (b_wdata[1]),
    .b_mask  (b_mask),
    .b_rdata ()
  );

  sram_2p_256x32 u_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (a_read[2]),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[2]),
    .b_read  (1'b0),
    .b_write (b_write[2]),
    .b_addr  (b_addr),
    .b_wdata (b_wdata[2]),
    .b_mask  (b_mask),
    .b_rdata ()
  );

  sram_2p_256x32 u_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (a_read[3]),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[3]),
    .b_read  (1'b0),
    .b_write (b_write[3]),
    .b_addr  (b_addr),
    .b_wdata (b_wdata[3]),
    .b_mask  (b_mask),
    .b_rdata ()
  );

  // sign-off simulates from random state, so these checks wait until the reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // the kit's 2P macro has no collision handling between its ports
  for (genvar f = 0; f < NUM_FAMILIES; f++) begin : g_collision
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(a_read[f] && b_write[f] && a_addr == b_addr));
  end

  // no dwell_tick while a sweep runs
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(dwell_tick && sweep_active));

  // transport to the engine
  // A bank's read data changes two cycles after its read, so the words load only in the cycle after
  // that. In every other cycle the value that they would load equals the one that they hold.
  logic [NUM_FAMILIES-1:0][31:0] word;
  logic                          read_any_q;
  logic                          word_move;
  logic                          word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_any_q <= 1'b0;
      word_move  <= 1'b0;
    end else begin
      read_any_q <= |a_read;
      word_move  <= read_any_q;
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (word_move),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= a_rdata;
    end
  end

  // A register behind a closed gate takes an asynchronous reset in simulation only on the reset's
  // falling edge, so the checks of held values start after one.
  logic reset_edge_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_edge_seen <= 1'b1;
  end

  held_word_current : assert property (@(posedge clk) disable iff (!reset_edge_seen || rst_n !== 1'b1)
    word_move || word == a_rdata);

  always_comb begin
    for (int f = 0; f < NUM_FAMILIES; f++) begin
      rd_chan[f] = word[f][31:26];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ack <= 1'b0;
    end else begin
      bank_ack <= (window_grant & bank_write) | window_read[3];
    end
  end

  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (window_read[3]),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rdata <= '0;
    end else begin
      bank_rdata <= word[bank_addr[9:8]];
    end
  end

  // leak
  logic [NUM_FAMILIES-1:0][SCORE_BITS-1:0] score;
  logic [NUM_FAMILIES-1:0][SCORE_BITS-1:0] leaked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score  <= '0;
      leaked <= '0;
    end else begin
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        score[f]  <= word[f][SCORE_BITS-1:0];
        leaked[f] <= word[f][SCORE_BITS-1:0] >> leak;
      end
    end
  end

  // word 0's channel is the next channel of hop 255
  logic [NUM_FAMILIES-1:0][5:0] first_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_chan <= '0;
    end else if (stage[3] & ~stage[4]) begin
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        first_chan[f] <= word[f][31:26];
      end
    end
  end

  // update and candidates
  logic [NUM_FAMILIES-1:0][SCORE_BITS:0] total;

  always_comb begin
    for (int f = 0; f < NUM_FAMILIES; f++) begin
      total[f] = {1'b0, score[f]} - {1'b0, leaked[f]} + (SCORE_BITS+1)'(rd_metric[f]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_score   <= '0;
      cand_next_ch <= '0;
    end else begin
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        if (clear_mode) begin
          cand_score[f] <= '0;
        end else if (total[f][SCORE_BITS]) begin
          cand_score[f] <= '1;
        end else begin
          cand_score[f] <= total[f][SCORE_BITS-1:0];
        end
        cand_next_ch[f] <= stage[3] ? word[f][31:26] : first_chan[f];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_first  <= 1'b0;
      cand_last   <= 1'b0;
      sweep_clear <= 1'b0;
      cand_hop    <= '0;
    end else begin
      cand_valid  <= stage[4] & ~clear_mode;
      cand_first  <= stage[4] & ~stage[5] & ~clear_mode;
      cand_last   <= stage[4] & ~stage[3] & ~clear_mode;
      sweep_clear <= stage[4] & ~stage[5] & clear_mode;
      cand_hop    <= stage[5] ? cand_hop + 8'd1 : 8'd0;
    end
  end

endmodule
