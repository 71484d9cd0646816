module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  // assertion and release both pass through the chain, so every reset edge
  // inside the domain is launched by its own clock and is timed
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  // scan_mode holds the domain's asynchronous resets inactive during shift
  assign rst_out_n = stage[STAGES-1] | scan_mode;

endmodule
