module fe_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        chz_running,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        drop
);

  logic        pin_valid;
  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic [2:0]  holdoff;
  logic        accept;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_i     <= '0;
      pin_q     <= '0;
    end else begin
      pin_valid <= fe_valid;
      pin_i     <= fe_i;
      pin_q     <= fe_q;
    end
  end

  assign accept = pin_valid & chz_running & (holdoff == 3'd0);

  // a new strobe is taken 8 or more cycles after the last accepted one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (accept) begin
      holdoff <= 3'd7;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // accepted sample and drop pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      drop      <= 1'b0;
    end else begin
      out_valid <= accept;
      drop      <= pin_valid & ~accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (accept) begin
      out_i <= pin_i;
      out_q <= pin_q;
    end
  end

endmodule
