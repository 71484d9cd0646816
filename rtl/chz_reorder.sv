module chz_reorder
  import hopacq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  output logic [NUM_PARTITIONS-1:0]       smp_valid,
  output logic [NUM_PARTITIONS-1:0][3:0]  smp_chan,
  output logic [NUM_PARTITIONS-1:0][15:0] smp_i,
  output logic [NUM_PARTITIONS-1:0][15:0] smp_q,
  output logic        frame_dealt
);

  logic [5:0]  write_position;
  logic        write_buffer;
  logic        frame_done;
  logic [5:0]  write_addr;
  logic [63:0] write_data;

  logic        dealing;
  logic        read_buffer;
  logic [5:0]  slot;
  logic [2:0]  phase;
  logic        slot_read;
  logic        slot_deal;
  logic [5:0]  read_addr;

  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic [5:0]  buffer_addr0;
  logic [5:0]  buffer_addr1;
  logic [63:0] buffer_rdata0;
  logic [63:0] buffer_rdata1;
  logic [63:0] read_data;
  logic [15:0] deal_i;
  logic [15:0] deal_q;

  // writer, channel c = bitrev6(p) of frame m into buffer m mod 2
  assign frame_done = in_valid & (write_position == 6'd63);
  assign write_addr = {write_position[0], write_position[1], write_position[2],
                       write_position[3], write_position[4], write_position[5]};
  assign write_data = {14'd0, in_q, 14'd0, in_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 6'd0;
      write_buffer   <= 1'b0;
    end else if (clear) begin
      write_position <= 6'd0;
      write_buffer   <= 1'b0;
    end else if (in_valid) begin
      write_position <= write_position + 6'd1;
      write_buffer   <= write_buffer ^ frame_done;
    end
  end

  // reader, 64 slots of 8 cycles after every complete frame
  assign slot_read = dealing & (phase == 3'd0);
  assign slot_deal = dealing & (phase == 3'd2);
  assign read_addr = {slot[1:0], slot[5:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dealing     <= 1'b0;
      read_buffer <= 1'b0;
      slot        <= 6'd0;
      phase       <= 3'd0;
    end else if (clear) begin
      dealing     <= 1'b0;
      read_buffer <= 1'b0;
      slot        <= 6'd0;
      phase       <= 3'd0;
    end else if (frame_done) begin
      dealing     <= 1'b1;
      read_buffer <= write_buffer;
      slot        <= 6'd0;
      phase       <= 3'd0;
    end else if (dealing) begin
      dealing     <= ~((slot == 6'd63) & (phase == 3'd7));
      slot        <= slot + {5'd0, (phase == 3'd7)};
      phase       <= phase + 3'd1;
    end
  end

  // Frame m is read in the 512 cycles after it completes and frame m+2 writes
  // the same buffer 520 or more cycles after that, so no buffer is read and
  // written in one cycle.
  assign buffer_write[0] = in_valid & ~write_buffer;
  assign buffer_write[1] = in_valid & write_buffer;
  assign buffer_read[0]  = slot_read & ~read_buffer;
  assign buffer_read[1]  = slot_read & read_buffer;
  assign buffer_addr0    = buffer_write[0] ? write_addr : read_addr;
  assign buffer_addr1    = buffer_write[1] ? write_addr : read_addr;

  sram_1p_64x64 u_buf0 (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .read  (buffer_read[0]),
    .write (buffer_write[0]),
    .addr  (buffer_addr0),
    .wdata (write_data),
    .rdata (buffer_rdata0)
  );

  sram_1p_64x64 u_buf1 (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .read  (buffer_read[1]),
    .write (buffer_write[1]),
    .addr  (buffer_addr1),
    .wdata (write_data),
    .rdata (buffer_rdata1)
  );

  // scale to 16 bits
  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic overflow;
    overflow = (value[17:15] != {3{value[17]}});
    return overflow ? {value[17], {15{~value[17]}}} : value[15:0];
  endfunction

  assign read_data = read_buffer ? buffer_rdata1 : buffer_rdata0;
  assign deal_i    = saturate(read_data[17:0]);
  assign deal_q    = saturate(read_data[49:32]);

  // partition ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= '0;
      frame_dealt <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        smp_valid[p] <= slot_deal & ~clear & (slot[1:0] == 2'(p));
      end
      frame_dealt <= slot_deal & ~clear & (slot == 6'd63);
    end
  end

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_port
    logic port_clk;

    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (slot_deal && slot[1:0] == 2'(p)),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_chan[p] <= '0;
        smp_i[p]    <= '0;
        smp_q[p]    <= '0;
      end else begin
        smp_chan[p] <= slot[5:2];
        smp_i[p]    <= deal_i;
        smp_q[p]    <= deal_q;
      end
    end
  end

endmodule
