module hyp_rank
  import hopacq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [SCORE_BITS-1:0]                   accept_thr,
  input  logic                                    cand_valid,
  input  logic                                    cand_first,
  input  logic                                    cand_last,
  input  logic [7:0]                              cand_hop,
  input  logic [NUM_FAMILIES-1:0][SCORE_BITS-1:0] cand_score,
  input  logic [NUM_FAMILIES-1:0][5:0]            cand_next_ch,
  output logic                                    list_valid,
  output logic [RANK_DEPTH-1:0]                   list_used,
  output logic [RANK_DEPTH-1:0]                   list_accept,
  output logic [RANK_DEPTH-1:0][1:0]              list_family,
  output logic [RANK_DEPTH-1:0][7:0]              list_hop,
  output logic [RANK_DEPTH-1:0][SCORE_BITS-1:0]   list_score,
  output logic [RANK_DEPTH-1:0][5:0]              list_next_ch
);

  // score order by groups of seven bits, whose compares run side by side
  // A plain >= is built as one ripple chain of 26 gates, which leaves the
  // merge too deep for the cycle once placed.
  localparam int GROUP = 7;
  localparam int GROUPS = (SCORE_BITS + GROUP - 1) / GROUP;

  function automatic logic at_least(input logic [SCORE_BITS-1:0] a, input logic [SCORE_BITS-1:0] b);
    logic [GROUPS*GROUP-1:0] wide_a;
    logic [GROUPS*GROUP-1:0] wide_b;
    logic                    result;
    wide_a = (GROUPS*GROUP)'(a);
    wide_b = (GROUPS*GROUP)'(b);
    result = wide_a[GROUP-1:0] >= wide_b[GROUP-1:0];
    for (int g = 1; g < GROUPS; g++) begin
      result = wide_a[g*GROUP +: GROUP] > wide_b[g*GROUP +: GROUP]
            || (wide_a[g*GROUP +: GROUP] == wide_b[g*GROUP +: GROUP] && result);
    end
    return result;
  endfunction

  // accept threshold
  // The copy holds while the candidates arrive, so that a sweep decides with
  // the one value held in the cycle before its first candidate.
  logic [SCORE_BITS-1:0] accept_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_level <= '0;
    end else if (!cand_valid) begin
      accept_level <= accept_thr;
    end
  end

  // entries carried over from earlier cycles of this sweep
  logic [RANK_DEPTH-1:0]   kept;
  logic [NUM_FAMILIES-1:0] cand_accept;

  assign kept = list_used & {RANK_DEPTH{~cand_first}};

  // accept decision, carried with each entry
  always_comb begin
    for (int f = 0; f < NUM_FAMILIES; f++) begin
      cand_accept[f] = at_least(cand_score[f], accept_level);
    end
  end

  // pairwise order
  // An entry stays ahead of a candidate with an equal score, and of two
  // candidates with equal scores the lower family goes ahead.
  logic [RANK_DEPTH-1:0][NUM_FAMILIES-1:0]   entry_ahead;
  logic [NUM_FAMILIES-1:0][NUM_FAMILIES-1:0] cand_before;

  always_comb begin
    for (int j = 0; j < RANK_DEPTH; j++) begin
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        entry_ahead[j][f] = kept[j] && at_least(list_score[j], cand_score[f]);
      end
    end
    cand_before = '0;
    for (int f = 0; f < NUM_FAMILIES; f++) begin
      for (int g = 0; g < f; g++) begin
        cand_before[f][g] = at_least(cand_score[g], cand_score[f]);
      end
    end
    for (int f = 0; f < NUM_FAMILIES; f++) begin
      for (int g = f + 1; g < NUM_FAMILIES; g++) begin
        cand_before[f][g] = ~cand_before[g][f];
      end
    end
  end

  // new place of every entry and candidate
  // The kept entries form a sorted prefix, so the entries ahead of a
  // candidate form a prefix as well and their count is read off directly.
  function automatic logic [NUM_FAMILIES:0] count_onehot(input logic [NUM_FAMILIES-1:0] bits);
    count_onehot    = '0;
    count_onehot[0] = 1'b1;
    for (int i = 0; i < NUM_FAMILIES; i++) begin
      if (bits[i]) begin
        count_onehot = count_onehot << 1;
      end
    end
  endfunction

  logic [NUM_FAMILIES-1:0][NUM_FAMILIES:0] cand_rank;
  logic [NUM_FAMILIES-1:0][RANK_DEPTH-1:0] entry_count;
  logic [RANK_DEPTH-1:0][NUM_FAMILIES:0]   entry_shift;
  logic [RANK_DEPTH-1:0][NUM_FAMILIES-1:0] cand_to;
  logic [RANK_DEPTH-1:0][RANK_DEPTH-1:0]   entry_to;

  always_comb begin
    for (int f = 0; f < NUM_FAMILIES; f++) begin
      cand_rank[f] = count_onehot(cand_before[f]);
      entry_count[f][0] = ~entry_ahead[0][f];
      for (int m = 1; m < RANK_DEPTH; m++) begin
        entry_count[f][m] = entry_ahead[m-1][f] & ~entry_ahead[m][f];
      end
    end
    for (int j = 0; j < RANK_DEPTH; j++) begin
      entry_shift[j] = count_onehot(~entry_ahead[j]);
    end
    for (int k = 0; k < RANK_DEPTH; k++) begin
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        cand_to[k][f] = 1'b0;
        for (int b = 0; b < NUM_FAMILIES && b <= k; b++) begin
          cand_to[k][f] = cand_to[k][f] | (cand_rank[f][b] & entry_count[f][k-b]);
        end
      end
      for (int j = 0; j < RANK_DEPTH; j++) begin
        entry_to[k][j] = j <= k && k - j <= NUM_FAMILIES && entry_shift[j][k-j];
      end
    end
  end

  // slot multiplexers
  logic [RANK_DEPTH-1:0]                 next_used;
  logic [RANK_DEPTH-1:0]                 next_accept;
  logic [RANK_DEPTH-1:0][1:0]            next_family;
  logic [RANK_DEPTH-1:0][7:0]            next_hop;
  logic [RANK_DEPTH-1:0][SCORE_BITS-1:0] next_score;
  logic [RANK_DEPTH-1:0][5:0]            next_next_ch;

  always_comb begin
    for (int k = 0; k < RANK_DEPTH; k++) begin
      next_used[k]    = 1'b0;
      next_accept[k]  = 1'b0;
      next_family[k]  = '0;
      next_hop[k]     = '0;
      next_score[k]   = '0;
      next_next_ch[k] = '0;
      for (int j = 0; j < RANK_DEPTH; j++) begin
        if (entry_to[k][j]) begin
          next_used[k]    = next_used[k] | kept[j];
          next_accept[k]  = next_accept[k] | list_accept[j];
          next_family[k]  = next_family[k] | list_family[j];
          next_hop[k]     = next_hop[k] | list_hop[j];
          next_score[k]   = next_score[k] | list_score[j];
          next_next_ch[k] = next_next_ch[k] | list_next_ch[j];
        end
      end
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        if (cand_to[k][f]) begin
          next_used[k]    = 1'b1;
          next_accept[k]  = next_accept[k] | cand_accept[f];
          next_family[k]  = next_family[k] | 2'(f);
          next_hop[k]     = next_hop[k] | cand_hop;
          next_score[k]   = next_score[k] | cand_score[f];
          next_next_ch[k] = next_next_ch[k] | cand_next_ch[f];
        end
      end
    end
  end

  // ranked list
  logic list_clk;

  clock_gate u_list_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cand_valid),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_used    <= '0;
      list_accept  <= '0;
      list_family  <= '0;
      list_hop     <= '0;
      list_score   <= '0;
      list_next_ch <= '0;
    end else begin
      list_used    <= next_used;
      list_accept  <= next_accept;
      list_family  <= next_family;
      list_hop     <= next_hop;
      list_score   <= next_score;
      list_next_ch <= next_next_ch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= cand_valid & cand_last;
    end
  end

  // sign-off simulates from random state, so these checks wait until the reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // used entries form a prefix sorted by score
  for (genvar j = 1; j < RANK_DEPTH; j++) begin : g_order
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !list_used[j] || (list_used[j-1] && list_score[j-1] >= list_score[j]));
  end

endmodule
