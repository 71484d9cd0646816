module dwell_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [11:0] dwell_len,
  input  logic        frame_dealt,
  output logic        dwell_end,
  output logic        dwell_tick
);

  logic [11:0] frame_count;
  logic [12:0] next_count;
  logic        last_frame;
  logic [2:0]  end_delay;

  // a length of 0 counts as 1, and a count that reaches the length ends the dwell
  assign next_count = {1'b0, frame_count} + 13'd1;
  assign last_frame = (next_count >= {1'b0, dwell_len});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 12'd0;
    end else if (clear) begin
      frame_count <= 12'd0;
    end else if (frame_dealt) begin
      frame_count <= last_frame ? 12'd0 : next_count[11:0];
    end
  end

  // dwell_end follows the last frame_dealt by exactly 4 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay  <= 3'd0;
      dwell_end  <= 1'b0;
      dwell_tick <= 1'b0;
    end else if (clear) begin
      end_delay  <= 3'd0;
      dwell_end  <= 1'b0;
      dwell_tick <= 1'b0;
    end else begin
      end_delay  <= {end_delay[1:0], frame_dealt & last_frame};
      dwell_end  <= end_delay[2];
      dwell_tick <= end_delay[2];
    end
  end

endmodule
