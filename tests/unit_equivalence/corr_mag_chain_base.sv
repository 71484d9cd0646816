module corr_mag_chain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold_load,
  input  logic             hold_shift,
  input  logic [1:0][29:0] hold_in,
  output logic [15:0]      magnitude
);

  // last stage of the lanes' result chain, as in corr_lane
  logic [1:0][29:0] result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (hold_load | hold_shift) begin
      result <= hold_in;
    end
  end

  corr_mag #(
    .SUM_BITS (30)
  ) u_corr_mag (
    .clk       (clk),
    .rst_n     (rst_n),
    .result    (result),
    .magnitude (magnitude)
  );

endmodule
