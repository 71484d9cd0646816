module rank_accept
  import hopacq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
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
  input  logic [NUM_FAMILIES-1:0][15:0]           rd_metric,
  input  logic [NUM_FAMILIES-1:0][SCORE_BITS-1:0] cand_score,
  input  logic [NUM_FAMILIES-1:0][5:0]            cand_next_ch,
  input  logic [SCORE_BITS-1:0]                   accept_thr
);

  logic       core_rst_n;
  logic       cand_valid;
  logic       cand_first;
  logic       cand_last;
  logic [7:0] cand_hop;
  logic       sweep_active;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));

  hyp_sweep u_sweep (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .bank_ack     (),
    .bank_rdata   (),
    .rd_chan      (),
    .rd_metric    (rd_metric),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_hop     (cand_hop),
    .cand_score   (),
    .cand_next_ch (),
    .sweep_clear  (),
    .sweep_active (sweep_active),
    .held         ()
  );

  // the sweep's own rule, which every bench run checks
  always_comb begin
    assume (!(dwell_tick && sweep_active));
  end

  // ranking as designed and with list_accept loaded in every cycle, both fed by the one
  // sweep, with the candidates' scores and next channels left free
  logic                                  list_valid   [2];
  logic [RANK_DEPTH-1:0]                 list_used    [2];
  logic [RANK_DEPTH-1:0]                 list_accept  [2];
  logic [RANK_DEPTH-1:0][1:0]            list_family  [2];
  logic [RANK_DEPTH-1:0][7:0]            list_hop     [2];
  logic [RANK_DEPTH-1:0][SCORE_BITS-1:0] list_score   [2];
  logic [RANK_DEPTH-1:0][5:0]            list_next_ch [2];

  hyp_rank u_rank (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .accept_thr   (accept_thr),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_hop     (cand_hop),
    .cand_score   (cand_score),
    .cand_next_ch (cand_next_ch),
    .list_valid   (list_valid[0]),
    .list_used    (list_used[0]),
    .list_accept  (list_accept[0]),
    .list_family  (list_family[0]),
    .list_hop     (list_hop[0]),
    .list_score   (list_score[0]),
    .list_next_ch (list_next_ch[0])
  );

  hyp_rank_mutant u_rank_mutant (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .accept_thr   (accept_thr),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_hop     (cand_hop),
    .cand_score   (cand_score),
    .cand_next_ch (cand_next_ch),
    .list_valid   (list_valid[1]),
    .list_used    (list_used[1]),
    .list_accept  (list_accept[1]),
    .list_family  (list_family[1]),
    .list_hop     (list_hop[1]),
    .list_score   (list_score[1]),
    .list_next_ch (list_next_ch[1])
  );

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // hyp_seqtest takes list_accept only as list_used & list_accept, and only with list_valid
  always_comb begin
    if (reset_done) begin
      assert (!list_valid[0] || (list_used[0] & list_accept[0]) == (list_used[1] & list_accept[1]));
      assert (list_valid[0] == list_valid[1] && list_used[0] == list_used[1]);
      assert (list_family[0] == list_family[1] && list_hop[0] == list_hop[1]);
      assert (list_score[0] == list_score[1] && list_next_ch[0] == list_next_ch[1]);
    end
  end

  // Induction needs these as well. Within a sweep, the used entries of both lists agree
  // after the first candidate.
  logic [5:0] run;

  assign run = {u_sweep.stage, u_sweep.read_active};

  always_comb begin
    if (reset_done) begin
      assert (u_rank.accept_level == u_rank_mutant.accept_level);
      assert (!(cand_valid && !cand_first) || ((list_accept[0] ^ list_accept[1]) & list_used[0]) == '0);
      assert (!(u_sweep.sweep_wait || |run) || sweep_active);
      assert (!u_sweep.sweep_wait || run == '0);
      for (int i = 0; i < 6; i++) begin
        for (int j = i + 1; j < 6; j++) begin
          for (int k = j + 1; k < 6; k++) begin
            assert (!(run[i] && !run[j] && run[k]));
          end
        end
      end
      for (int j = 1; j < RANK_DEPTH; j++) begin
        assert (!list_used[0][j] || (list_used[0][j-1] && list_score[0][j-1] >= list_score[0][j]));
      end
    end
  end

endmodule
