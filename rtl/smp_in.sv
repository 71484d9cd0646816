module smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [3:0]  smp_chan,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        read_start,
  input  logic        read_active,
  output logic        init_done,
  output logic        in_valid,
  output logic [3:0]  in_chan,
  output logic [15:0] in_i,
  output logic [15:0] in_q,
  output logic [31:0] tap_a,
  output logic [31:0] tap_b
);

  // initialization sweep
  logic [7:0] init_count;
  logic       init_clk;

  clock_gate u_init_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (!init_done),
    .scan_en   (scan_en),
    .gated_clk (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else begin
      init_count <= init_count + 8'd1;
      init_done  <= (init_count == 8'd255);
    end
  end

  // port registers, loaded only by samples taken after initialization
  logic accept;

  assign accept = smp_valid & init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  logic accept_clk;

  clock_gate u_accept_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_chan <= '0;
      in_i    <= '0;
      in_q    <= '0;
    end else begin
      in_chan <= smp_chan;
      in_i    <= smp_i;
      in_q    <= smp_q;
    end
  end

  // ring position of the next sample of each channel
  logic [15:0][5:0] position;

  for (genvar c = 0; c < 16; c++) begin : g_position
    logic position_clk;

    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (in_valid && (in_chan == 4'(c))),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    logic [5:0] value;

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 6'd1;
      end
    end

    assign position[c] = value;
  end

  // read burst from the oldest sample on, tap k on port A and tap k+32 on port B
  logic [1:0] read_bank;
  logic [1:0] read_row;
  logic [5:0] read_offset;
  logic [1:0] fetch_bank;
  logic [1:0] tap_bank;

  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_start | read_active),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank   <= '0;
      read_row    <= '0;
      read_offset <= '0;
    end else if (read_start) begin
      read_bank   <= in_chan[1:0];
      read_row    <= in_chan[3:2];
      read_offset <= position[in_chan];
    end else begin
      read_offset <= read_offset + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank <= '0;
      tap_bank   <= '0;
    end else begin
      fetch_bank <= read_bank;
      tap_bank   <= fetch_bank;
    end
  end

  // history banks
  logic [7:0]       write_addr;
  logic [7:0]       read_addr_a;
  logic [7:0]       read_addr_b;
  logic [31:0]      write_data;
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_addr_b;
  logic [3:0][31:0] bank_rdata_a;
  logic [3:0][31:0] bank_rdata_b;

  assign write_addr  = {in_chan[3:2], position[in_chan]};
  assign read_addr_a = {read_row, read_offset};
  assign read_addr_b = {read_row, ~read_offset[5], read_offset[4:0]};
  assign write_data  = {in_q, in_i};

  // sign-off simulates from random state, so these checks wait until the reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank_control
    assign bank_read[k]   = read_active && (read_bank == 2'(k));
    assign bank_write[k]  = !init_done || (in_valid && (in_chan[1:0] == 2'(k)));
    assign bank_addr_b[k] = !init_done ? init_count : (bank_write[k] ? write_addr : read_addr_b);

    // a bank that is read is never written, so no word is read and written on both ports
    no_write_while_read : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      !(bank_write[k] && bank_read[k]));
  end

  sram_2p_256x32 u_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (bank_read[0]),
    .a_addr  (read_addr_a),
    .a_rdata (bank_rdata_a[0]),
    .b_read  (bank_read[0]),
    .b_write (bank_write[0]),
    .b_addr  (bank_addr_b[0]),
    .b_wdata (write_data),
    .b_mask  ('1),
    .b_rdata (bank_rdata_b[0])
  );

  sram_2p_256x32 u_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (bank_read[1]),
    .a_addr  (read_addr_a),
    .a_rdata (bank_rdata_a[1]),
    .b_read  (bank_read[1]),
    .b_write (bank_write[1]),
    .b_addr  (bank_addr_b[1]),
    .b_wdata (write_data),
    .b_mask  ('1),
    .b_rdata (bank_rdata_b[1])
  );

  sram_2p_256x32 u_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (bank_read[2]),
    .a_addr  (read_addr_a),
    .a_rdata (bank_rdata_a[2]),
    .b_read  (bank_read[2]),
    .b_write (bank_write[2]),
    .b_addr  (bank_addr_b[2]),
    .b_wdata (write_data),
    .b_mask  ('1),
    .b_rdata (bank_rdata_b[2])
  );

  sram_2p_256x32 u_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_read  (bank_read[3]),
    .a_addr  (read_addr_a),
    .a_rdata (bank_rdata_a[3]),
    .b_read  (bank_read[3]),
    .b_write (bank_write[3]),
    .b_addr  (bank_addr_b[3]),
    .b_wdata (write_data),
    .b_mask  ('1),
    .b_rdata (bank_rdata_b[3])
  );

  // taps for the lanes, from the bank read two cycles earlier
  // The taps load only in cycles after a bank's read data or tap_bank has changed. In every other
  // cycle the word that they would load equals the one that they hold, so their values are those
  // of taps that load in every cycle.
  logic read_active_q;
  logic tap_move;
  logic tap_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      tap_move      <= 1'b0;
    end else begin
      read_active_q <= read_active;
      tap_move      <= read_active_q | (fetch_bank != tap_bank);
    end
  end

  clock_gate u_tap_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tap_move),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_a <= '0;
      tap_b <= '0;
    end else begin
      tap_a <= bank_rdata_a[tap_bank];
      tap_b <= bank_rdata_b[tap_bank];
    end
  end

  // A register behind a closed gate takes an asynchronous reset in simulation only on the reset's
  // falling edge, so the checks of held values start after one.
  logic reset_edge_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_edge_seen <= 1'b1;
  end

  held_taps_current : assert property (@(posedge clk) disable iff (!reset_edge_seen || rst_n !== 1'b1)
    tap_move || (tap_a == bank_rdata_a[tap_bank] && tap_b == bank_rdata_b[tap_bank]));

endmodule
