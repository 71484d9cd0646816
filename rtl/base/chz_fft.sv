module chz_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  logic        butterfly1_valid0;
  logic [15:0] butterfly1_re0;
  logic [15:0] butterfly1_im0;
  logic        butterfly2_valid0;
  logic [15:0] butterfly2_re0;
  logic [15:0] butterfly2_im0;
  logic        twiddled_valid0;
  logic [17:0] twiddled_re0;
  logic [17:0] twiddled_im0;

  logic        butterfly1_valid1;
  logic [17:0] butterfly1_re1;
  logic [17:0] butterfly1_im1;
  logic        butterfly2_valid1;
  logic [17:0] butterfly2_re1;
  logic [17:0] butterfly2_im1;
  logic        twiddled_valid1;
  logic [17:0] twiddled_re1;
  logic [17:0] twiddled_im1;

  logic        butterfly1_valid2;
  logic [17:0] butterfly1_re2;
  logic [17:0] butterfly1_im2;
  logic        last_valid;

  logic [5:0]  fill_count;

  // Level 0 works on 16 bits. Its input is 16 bits and a butterfly that
  // halves its sum never leaves the range of its inputs, so the two upper bits
  // of the 18-bit word are copies of the sign until the first twiddle.
  fft_butterfly1 #(
    .DELAY (32),
    .WIDTH (16)
  ) u_butterfly1_level0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (in_valid),
    .in_re     (in_i),
    .in_im     (in_q),
    .out_valid (butterfly1_valid0),
    .out_re    (butterfly1_re0),
    .out_im    (butterfly1_im0)
  );

  fft_butterfly2 #(
    .DELAY (16),
    .WIDTH (16)
  ) u_butterfly2_level0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (butterfly1_valid0),
    .in_re     (butterfly1_re0),
    .in_im     (butterfly1_im0),
    .out_valid (butterfly2_valid0),
    .out_re    (butterfly2_re0),
    .out_im    (butterfly2_im0)
  );

  fft_multiply #(
    .LEVEL (0),
    .WIDTH (16)
  ) u_multiply_level0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (butterfly2_valid0),
    .in_re     (butterfly2_re0),
    .in_im     (butterfly2_im0),
    .out_valid (twiddled_valid0),
    .out_re    (twiddled_re0),
    .out_im    (twiddled_im0)
  );

  // level 1, blocks of 16
  fft_butterfly1 #(
    .DELAY (8),
    .WIDTH (18)
  ) u_butterfly1_level1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (twiddled_valid0),
    .in_re     (twiddled_re0),
    .in_im     (twiddled_im0),
    .out_valid (butterfly1_valid1),
    .out_re    (butterfly1_re1),
    .out_im    (butterfly1_im1)
  );

  fft_butterfly2 #(
    .DELAY (4),
    .WIDTH (18)
  ) u_butterfly2_level1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (butterfly1_valid1),
    .in_re     (butterfly1_re1),
    .in_im     (butterfly1_im1),
    .out_valid (butterfly2_valid1),
    .out_re    (butterfly2_re1),
    .out_im    (butterfly2_im1)
  );

  fft_multiply #(
    .LEVEL (1),
    .WIDTH (18)
  ) u_multiply_level1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (butterfly2_valid1),
    .in_re     (butterfly2_re1),
    .in_im     (butterfly2_im1),
    .out_valid (twiddled_valid1),
    .out_re    (twiddled_re1),
    .out_im    (twiddled_im1)
  );

  // level 2, blocks of 4, no twiddle
  fft_butterfly1 #(
    .DELAY (2),
    .WIDTH (18)
  ) u_butterfly1_level2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (twiddled_valid1),
    .in_re     (twiddled_re1),
    .in_im     (twiddled_im1),
    .out_valid (butterfly1_valid2),
    .out_re    (butterfly1_re2),
    .out_im    (butterfly1_im2)
  );

  fft_butterfly2 #(
    .DELAY (1),
    .WIDTH (18)
  ) u_butterfly2_level2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (butterfly1_valid2),
    .in_re     (butterfly1_re2),
    .in_im     (butterfly1_im2),
    .out_valid (last_valid),
    .out_re    (out_i),
    .out_im    (out_q)
  );

  // Clear returns every block position to the start and the fill count to 0.
  // The delay lines keep their contents, which reach only the first 63 outputs,
  // and these belong to no frame and are not flagged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 6'd0;
    end else if (clear) begin
      fill_count <= 6'd0;
    end else if (last_valid && fill_count != 6'd63) begin
      fill_count <= fill_count + 6'd1;
    end
  end

  assign out_valid = last_valid & (fill_count == 6'd63);

endmodule
