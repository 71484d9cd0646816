module chz_pfb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic        chz_en,
  output logic        chz_running,
  output logic        chz_clear,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,
  output logic        coef_err
);

  logic        chz_en_seen;
  logic        init_seen;
  logic        clear_start;
  logic        clear_last;
  logic [7:0]  clear_addr;

  logic        start;
  logic [8:0]  sample_count;
  logic [2:0]  read_step;
  logic        reading;
  logic [2:0]  tap_block;

  logic [1:0]  delay_read;
  logic [7:0]  delay_read_addr;
  logic [1:0]  delay_write;
  logic [7:0]  delay_write_addr;
  logic [31:0] delay_wdata;
  logic [31:0] delay_rdata0;
  logic [31:0] delay_rdata1;

  logic        coef_access;
  logic        coef_ram_read;
  logic        coef_ram_write;
  logic [7:0]  coef_ram_addr;
  logic        coef_req_seen;
  logic        coef_err_seen;

  logic        tap1_valid;
  logic [2:0]  tap1;
  logic        tap1_bank;
  logic        tap2_valid;
  logic [2:0]  tap2;
  logic        tap2_bank;

  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic signed [15:0] tap_coef;
  logic               tap_valid;
  logic               tap_first;
  logic               tap_last;

  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  logic signed [30:0] acc_i;
  logic signed [30:0] acc_q;
  logic               acc_done;
  logic               out_clk;

  // start on chz_en or init, then clear the delay line
  assign clear_start = (chz_en & ~chz_en_seen) | (init_active & ~init_seen);
  assign clear_last  = chz_clear & (clear_addr == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chz_en_seen <= 1'b0;
      init_seen   <= 1'b0;
    end else begin
      chz_en_seen <= chz_en;
      init_seen   <= init_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chz_clear  <= 1'b0;
      clear_addr <= 8'd0;
    end else if (clear_start) begin
      chz_clear  <= 1'b1;
      clear_addr <= 8'd0;
    end else if (chz_clear) begin
      chz_clear  <= ~clear_last;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // chz_running is read by the control domain, so it is reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chz_running <= 1'b0;
    end else if (!chz_en) begin
      chz_running <= 1'b0;
    end else if (clear_last) begin
      chz_running <= 1'b1;
    end
  end

  // sample sequencer, 8 cycles per sample
  assign start     = in_valid & chz_running;
  assign reading   = (read_step != 3'd0);
  assign tap_block = sample_count[8:6] - read_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= 3'd0;
    end else if (!chz_running) begin
      read_step <= 3'd0;
    end else if (start) begin
      read_step <= 3'd1;
    end else if (reading) begin
      read_step <= read_step + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 9'd0;
    end else if (chz_clear) begin
      sample_count <= 9'd0;
    end else if (read_step == 3'd7) begin
      sample_count <= sample_count + 9'd1;
    end
  end

  // delay line, taps 1 to 7 on port A, new sample or clear on port B
  assign delay_read[0]    = reading & ~tap_block[2];
  assign delay_read[1]    = reading & tap_block[2];
  assign delay_read_addr  = {tap_block[1:0], sample_count[5:0]};
  assign delay_write[0]   = chz_clear | (start & ~sample_count[8]);
  assign delay_write[1]   = chz_clear | (start & sample_count[8]);
  assign delay_write_addr = chz_clear ? clear_addr : sample_count[7:0];
  assign delay_wdata      = chz_clear ? 32'd0 : {{4{in_q[11]}}, in_q, {4{in_i[11]}}, in_i};

  sram_2p_256x32 u_delay0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (delay_read[0]),
    .a_addr  (delay_read_addr),
    .a_rdata (delay_rdata0),
    .b_read  (1'b0),
    .b_write (delay_write[0]),
    .b_addr  (delay_write_addr),
    .b_wdata (delay_wdata),
    .b_mask  ({32{1'b1}}),
    .b_rdata ()
  );

  sram_2p_256x32 u_delay1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (delay_read[1]),
    .a_addr  (delay_read_addr),
    .a_rdata (delay_rdata1),
    .b_read  (1'b0),
    .b_write (delay_write[1]),
    .b_addr  (delay_write_addr),
    .b_wdata (delay_wdata),
    .b_mask  ({32{1'b1}}),
    .b_rdata ()
  );

  // The filter reads coefficients only while running, which needs chz_en high,
  // and a window access reaches the RAM only while chz_en is low.
  assign coef_access    = coef_req & ~chz_en;
  assign coef_ram_read  = start | (reading & ~read_step[0]) | (coef_access & ~coef_write);
  assign coef_ram_write = coef_access & coef_write;
  assign coef_ram_addr  = coef_access ? coef_addr : {read_step[2:1], sample_count[5:0]};

  sram_1p_256x32 u_coef (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .read  (coef_ram_read),
    .write (coef_ram_write),
    .addr  (coef_ram_addr),
    .wdata (coef_wdata),
    .rdata (coef_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req_seen <= 1'b0;
      coef_err_seen <= 1'b0;
      coef_ack      <= 1'b0;
      coef_err      <= 1'b0;
    end else begin
      coef_req_seen <= coef_req;
      coef_err_seen <= coef_req & chz_en;
      coef_ack      <= coef_req_seen;
      coef_err      <= coef_err_seen;
    end
  end

  // tap tags follow the RAM read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap1_valid <= 1'b0;
      tap1       <= 3'd0;
      tap1_bank  <= 1'b0;
      tap2_valid <= 1'b0;
      tap2       <= 3'd0;
      tap2_bank  <= 1'b0;
    end else begin
      tap1_valid <= start | reading;
      tap1       <= read_step;
      tap1_bank  <= tap_block[2];
      tap2_valid <= tap1_valid;
      tap2       <= tap1;
      tap2_bank  <= tap1_bank;
    end
  end

  // tap and coefficient registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i    <= '0;
      tap_q    <= '0;
      tap_coef <= '0;
    end else if (tap2_valid) begin
      if (tap2 == 3'd0) begin
        tap_i <= in_i;
        tap_q <= in_q;
      end else if (tap2_bank) begin
        tap_i <= delay_rdata1[11:0];
        tap_q <= delay_rdata1[27:16];
      end else begin
        tap_i <= delay_rdata0[11:0];
        tap_q <= delay_rdata0[27:16];
      end
      tap_coef <= tap2[0] ? coef_rdata[31:16] : coef_rdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid     <= 1'b0;
      tap_first     <= 1'b0;
      tap_last      <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      acc_done      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      tap_valid     <= tap2_valid;
      tap_first     <= (tap2 == 3'd0);
      tap_last      <= (tap2 == 3'd7);
      product_valid <= tap_valid;
      product_first <= tap_first;
      product_last  <= tap_last;
      acc_done      <= product_valid & product_last;
      out_valid     <= acc_done;
    end
  end

  // multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= tap_coef * tap_i;
      product_q <= tap_coef * tap_q;
    end
  end

  // accumulate 8 taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (product_valid) begin
      if (product_first) begin
        acc_i <= 31'(product_i);
        acc_q <= 31'(product_q);
      end else begin
        acc_i <= acc_i + 31'(product_i);
        acc_q <= acc_q + 31'(product_q);
      end
    end
  end

  // scale and saturate, once per sample
  function automatic logic [15:0] saturate(input logic [30:0] value);
    logic overflow;
    overflow = (value[30:26] != {5{value[30]}});
    return overflow ? {value[30], {15{~value[30]}}} : value[26:11];
  endfunction

  clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (acc_done),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(acc_i);
      out_q <= saturate(acc_q);
    end
  end

endmodule
