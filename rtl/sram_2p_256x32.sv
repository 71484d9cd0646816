module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_read,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;

  // port A reads only, port B reads or writes with a bit mask
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_read | b_write),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      a_read_q <= a_read;
      b_read_q <= b_read;
    end
  end

  logic a_read_clk;

  clock_gate u_a_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (a_read_q),
    .scan_en   (scan_en),
    .gated_clk (a_read_clk)
  );

  always_ff @(posedge a_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
    end else begin
      a_rdata <= a_dout;
    end
  end

  logic b_read_clk;

  clock_gate u_b_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (b_read_q),
    .scan_en   (scan_en),
    .gated_clk (b_read_clk)
  );

  always_ff @(posedge b_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_dout;
    end
  end

endmodule
