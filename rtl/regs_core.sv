module regs_core
  import hopacq_pkg::*;
(
  input  logic        clk,
  // the flops that feed the control domain take the reset in their logic
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,

  input  logic        ctrl_in_reset,
  input  logic        ctrl_chz_en,
  input  logic        req_toggle,
  input  logic        req_write,
  // bits 1:0 are always zero and bit 15 is decoded on the control side
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] req_wdata,
  output logic        core_ready,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic [1:0]  ack_resp,

  output logic        init_active,
  input  logic        chz_running,

  output logic        coef_req,
  output logic        coef_write,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,
  input  logic        coef_err,

  output logic        bank_req,
  output logic        bank_write,
  output logic [9:0]  bank_addr,
  output logic [31:0] bank_wdata,
  input  logic        bank_ack,
  input  logic [31:0] bank_rdata,

  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [NUM_PARTITIONS-1:0][31:0] cfg_rdata,

  input  logic        fe_drop,
  input  logic        rt_drop,
  input  logic        dwell_tick,
  input  logic        retune_issued,
  input  logic        frame_dealt
);

  localparam int INIT_CYCLES = 256;
  localparam int NUM_COUNTERS = 5;

  // ready rises four cycles after the top's initialization sweep ends, by
  // which time the partitions, released two cycles later, have finished theirs
  localparam logic [8:0] READY_COUNT = 9'(INIT_CYCLES + 4);

  localparam logic [5:0] APPLY_REGISTER = 6'd63;

  // cfg_rdata is taken four cycles after cfg_addr leaves this block, counting
  // the top's register, the partition's two and the capture itself
  localparam logic [1:0] READ_WAIT = 2'd2;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] PART_APPLY = 3'd2;
  localparam logic [2:0] PART_READ = 3'd3;
  localparam logic [2:0] UNIT_WAIT = 3'd4;

  // initialization after reset
  logic [8:0] init_count;

  logic init_clk;

  clock_gate u_init_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (init_count != READY_COUNT),
    .scan_en   (scan_en),
    .gated_clk (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
    end else begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_active = init_count < 9'(INIT_CYCLES);

  // request detection
  logic        sync_mode;
  logic        request_event;
  logic        last_seen;
  logic [2:0]  state;
  logic        command_write;
  logic [14:2] command_address;
  logic [31:0] command_data;

  assign sync_mode = ctrl_in_reset || !core_ready;
  assign request_event = state == IDLE && !sync_mode && req_toggle != last_seen;

  // while the control side is in reset or this side is not ready, follow
  // the request toggle without taking a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
    end else if (sync_mode || request_event) begin
      last_seen <= req_toggle;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (request_event),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_write <= req_write;
      command_address <= req_addr[14:2];
      command_data <= req_wdata;
    end
  end

  // window decode
  logic partition_access;
  logic coef_access;
  logic bank_access;
  logic stopped;

  assign partition_access = command_address[12];
  assign coef_access = command_address[13];
  assign bank_access = command_address[14];
  assign stopped = !chz_running || !ctrl_chz_en;

  // counters
  logic [NUM_COUNTERS-1:0] count_pulse;
  logic [NUM_COUNTERS-1:0][31:0] counters;

  assign count_pulse = {frame_dealt, retune_issued, dwell_tick, rt_drop, fe_drop};

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (count_pulse[index]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[index] <= '0;
      end else begin
        counters[index] <= counters[index] + 32'd1;
      end
    end
  end

  // only FE_DROPS to FRAMES reach this side
  logic [31:0] counter_value;

  always_comb begin
    case (command_address[4:2])
      3'd0: counter_value = counters[0];
      3'd1: counter_value = counters[1];
      3'd2: counter_value = counters[2];
      3'd3: counter_value = counters[3];
      default: counter_value = counters[4];
    endcase
  end

  // access sequence
  logic [1:0]  read_wait;
  logic        unit_ack;
  logic        finish;
  logic [31:0] finish_data;
  logic        finish_error;

  assign unit_ack = coef_access ? coef_ack : bank_ack;

  // A coefficient write is answered in the cycle in which the filter writes the RAM,
  // which it refuses under the same CHZ_EN, so that a core reset cannot fall between the
  // write and its answer.
  always_comb begin
    finish = 1'b0;
    finish_data = counter_value;
    finish_error = 1'b0;
    case (state)
      START: begin
        finish = (!partition_access && !coef_access && !bank_access)
              || (partition_access && command_write && !stopped)
              || (coef_access && command_write);
        finish_error = coef_access && ctrl_chz_en;
      end
      PART_APPLY: begin
        finish = 1'b1;
      end
      PART_READ: begin
        finish = read_wait == 2'd0;
        finish_data = cfg_rdata[command_address[9:8]];
      end
      UNIT_WAIT: begin
        finish = unit_ack;
        finish_data = coef_access ? (coef_err ? '0 : coef_rdata) : bank_rdata;
        finish_error = coef_access && coef_err;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_wait <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_event) begin
            state <= START;
          end
        end
        START: begin
          if (finish) begin
            state <= IDLE;
          end else if (partition_access && command_write) begin
            state <= PART_APPLY;
          end else if (partition_access) begin
            state <= PART_READ;
            read_wait <= READ_WAIT;
          end else begin
            state <= UNIT_WAIT;
          end
        end
        PART_READ: begin
          if (finish) begin
            state <= IDLE;
          end else begin
            read_wait <= read_wait - 2'd1;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // partition writes are broadcast, and a second write to APPLY follows while
  // the channelizer is stopped
  assign cfg_we = (state == START && partition_access && command_write) || state == PART_APPLY;
  assign cfg_addr = state == PART_APPLY ? APPLY_REGISTER : command_address[7:2];
  assign cfg_wdata = command_data;

  assign coef_req = state == START && coef_access;
  assign coef_write = command_write;
  assign coef_addr = command_address[9:2];
  assign coef_wdata = command_data;

  assign bank_req = state == START && bank_access;
  assign bank_write = command_write;
  assign bank_addr = command_address[11:2];
  assign bank_wdata = command_data;

  // everything below feeds the control domain and is reset in the logic
  // rather than through the reset pin, so that it changes only on a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_count == READY_COUNT;
    end
  end

  // The answer holds through a core reset, so that an access finished in the last cycle
  // before it still reaches the control side, which takes an answer before a fall of
  // core_ready. Once the reset ends, the toggle follows req_toggle again.
  logic ack_error;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (sync_mode) begin
        ack_toggle <= req_toggle;
      end else if (finish) begin
        ack_toggle <= last_seen;
      end
      if (finish && !command_write) begin
        ack_rdata <= finish_data;
      end
      if (finish) begin
        ack_error <= finish_error;
      end
    end
  end

  assign ack_resp = {ack_error, 1'b0};

endmodule
