module rt_out (
  input  logic        clk,
  input  logic        rst_n,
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

  assign full  = count == 3'd4;
  assign empty = count == 3'd0;
  assign push  = cmd_valid & ~full;

  // rt_ready goes straight to the load and the pop, because a registered
  // ready would repeat or lose a command
  assign load = ~rt_valid | rt_ready;
  assign pop  = load & ~empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      tail  <= '0;
    end else if (push) begin
      queue[tail] <= cmd_data;
      tail        <= tail + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pop) begin
      head <= head + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_data <= '0;
    end else if (pop) begin
      rt_data <= queue[head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= cmd_valid & full;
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
