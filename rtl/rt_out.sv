module rt_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        rt_valid,
  output logic [31:0] rt_data,
  input  logic        rt_ready,
  output logic        drop,
  output logic        busy
);

  // command queue
  logic [3:0][31:0] queue;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             full;
  logic             empty;
  logic             push;
  logic             pop;
  logic             load;
  logic             evict;
  logic             advance;

  assign full  = count == 3'd4;
  assign empty = count == 3'd0;
  // every command is written at the tail; one that finds the queue full
  // takes the oldest entry's place, unless that entry leaves in the same cycle
  assign push  = cmd_valid;
  assign evict = cmd_valid & full & ~pop;

  // rt_ready goes straight to the load and the pop, because a registered
  // ready would repeat or lose a command
  assign load = ~rt_valid | rt_ready;
  assign pop  = load & ~empty;
  // the head moves past an entry that leaves and past one that is evicted;
  // tail and head both wrap, so on a full queue the new command lands in the
  // evicted entry
  assign advance = pop | evict;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push && tail == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[entry] <= '0;
      end else begin
        queue[entry] <= cmd_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (push) begin
      tail <= tail + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (advance) begin
      head <= head + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(advance);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else if (load) begin
      rt_valid <= ~empty;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_data <= '0;
    end else begin
      rt_data <= queue[head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= evict;
    end
  end

  // busy feeds the control domain, so it is reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ~empty | rt_valid;
    end
  end

endmodule
