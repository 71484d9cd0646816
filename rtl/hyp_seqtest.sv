module hyp_seqtest
  import hopacq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [SCORE_BITS-1:0]                   reject_thr,
  input  logic                                    sweep_clear,
  input  logic                                    cand_valid,
  input  logic [7:0]                              cand_hop,
  input  logic [NUM_FAMILIES-1:0][SCORE_BITS-1:0] cand_score,
  input  logic                                    list_valid,
  input  logic [RANK_DEPTH-1:0]                   list_used,
  input  logic [RANK_DEPTH-1:0]                   list_accept,
  input  logic [RANK_DEPTH-1:0][1:0]              list_family,
  input  logic [RANK_DEPTH-1:0][7:0]              list_hop,
  input  logic [RANK_DEPTH-1:0][SCORE_BITS-1:0]   list_score,
  input  logic [RANK_DEPTH-1:0][5:0]              list_next_ch,
  output logic                                    cmd_valid,
  output logic [31:0]                             cmd_data
);

  // followed hypotheses
  logic [TRACK_DEPTH-1:0]      track_valid;
  logic [TRACK_DEPTH-1:0]      track_matched;
  logic [TRACK_DEPTH-1:0][1:0] track_family;
  logic [TRACK_DEPTH-1:0][7:0] track_hop;

  // score order by groups of seven bits, whose compares run side by side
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

  // reject threshold, held like the accept threshold in the ranking
  logic [SCORE_BITS-1:0] reject_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_level <= '0;
    end else if (!cand_valid) begin
      reject_level <= reject_thr;
    end
  end

  // sweep matches
  // A matched entry moves to the next hop, which the sweep reaches in the
  // next cycle, so it takes part in no further match until the list is done.
  logic [TRACK_DEPTH-1:0] track_hit;
  logic [7:0]             cand_hop_next;

  assign cand_hop_next = cand_hop + 8'd1;

  always_comb begin
    for (int t = 0; t < TRACK_DEPTH; t++) begin
      track_hit[t] = cand_valid && track_valid[t] && !track_matched[t] && track_hop[t] == cand_hop;
    end
  end

  // A rejected match is removed one cycle late, from the registered compare.
  // The entry is already marked matched by then, so it takes part in no
  // match, and the free slots are not read before the cycle after the list.
  logic [NUM_FAMILIES-1:0] cand_rejected;
  logic [TRACK_DEPTH-1:0]  track_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_rejected <= '0;
    end else begin
      for (int f = 0; f < NUM_FAMILIES; f++) begin
        cand_rejected[f] <= !at_least(cand_score[f], reject_level);
      end
    end
  end

  // no hit without a candidate, so an idle track_checked stays zero
  logic checked_clk;

  clock_gate u_checked_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cand_valid | (|track_checked)),
    .scan_en   (scan_en),
    .gated_clk (checked_clk)
  );

  always_ff @(posedge checked_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_checked <= '0;
    end else begin
      track_checked <= track_hit;
    end
  end

  // selection, first cycle
  // A followed entry matched at hop a now sits at hop a + 1, which marks the
  // ranked entry at hop a as already followed.
  logic [RANK_DEPTH-1:0] accepted;
  logic [RANK_DEPTH-1:0] followed;
  logic [RANK_DEPTH-1:0] eligible;

  always_comb begin
    for (int k = 0; k < RANK_DEPTH; k++) begin
      accepted[k] = list_used[k] && list_accept[k];
      followed[k] = 1'b0;
      for (int t = 0; t < TRACK_DEPTH; t++) begin
        followed[k] = followed[k] | (track_matched[t] && track_family[t] == list_family[k] && track_hop[t] == list_hop[k] + 8'd1);
      end
    end
  end

  logic eligible_clk;

  clock_gate u_eligible_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (list_valid | (|eligible)),
    .scan_en   (scan_en),
    .gated_clk (eligible_clk)
  );

  always_ff @(posedge eligible_clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= {RANK_DEPTH{list_valid}} & accepted & ~followed;
    end
  end

  // selection, second cycle
  logic [RANK_DEPTH-1:0]  choice;
  logic [TRACK_DEPTH-1:0] free_slot;
  logic                   issue;
  logic [1:0]             chosen_family;
  logic [7:0]             chosen_hop;
  logic [5:0]             chosen_next_ch;
  logic [15:0]            chosen_score;
  logic [7:0]             chosen_hop_next;

  always_comb begin
    for (int k = 0; k < RANK_DEPTH; k++) begin
      choice[k] = eligible[k];
      for (int i = 0; i < k; i++) begin
        choice[k] = choice[k] & ~eligible[i];
      end
    end
    for (int t = 0; t < TRACK_DEPTH; t++) begin
      free_slot[t] = ~track_valid[t];
      for (int i = 0; i < t; i++) begin
        free_slot[t] = free_slot[t] & track_valid[i];
      end
    end
    issue = |eligible && |free_slot;
    chosen_family  = '0;
    chosen_hop     = '0;
    chosen_next_ch = '0;
    chosen_score   = '0;
    for (int k = 0; k < RANK_DEPTH; k++) begin
      if (choice[k]) begin
        chosen_family  = chosen_family | list_family[k];
        chosen_hop     = chosen_hop | list_hop[k];
        chosen_next_ch = chosen_next_ch | list_next_ch[k];
        chosen_score   = chosen_score | list_score[k][SCORE_BITS-1:SCORE_BITS-16];
      end
    end
    chosen_hop_next = chosen_hop + 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_data <= '0;
    end else begin
      cmd_data <= {chosen_family, chosen_hop_next, chosen_next_ch, chosen_score};
    end
  end

  // followed list
  // An entry changes only on a clear, a hit, a list end, an issue or a checked match.
  logic track_clk;

  clock_gate u_track_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sweep_clear | cand_valid | list_valid | issue | (|track_checked)),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid   <= '0;
      track_matched <= '0;
      track_family  <= '0;
      track_hop     <= '0;
    end else if (sweep_clear) begin
      track_valid   <= '0;
      track_matched <= '0;
    end else begin
      for (int t = 0; t < TRACK_DEPTH; t++) begin
        if (track_hit[t]) begin
          track_matched[t] <= 1'b1;
          track_hop[t]     <= cand_hop_next;
        end else if (list_valid) begin
          track_matched[t] <= 1'b0;
        end else if (issue && free_slot[t]) begin
          track_valid[t]  <= 1'b1;
          track_family[t] <= chosen_family;
          track_hop[t]    <= chosen_hop_next;
        end
        if (track_checked[t] && cand_rejected[track_family[t]]) begin
          track_valid[t] <= 1'b0;
        end
      end
    end
  end

endmodule
