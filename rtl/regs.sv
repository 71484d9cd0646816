module regs
  import hopacq_pkg::*;
(
  input  logic        clk,
  // the flops that feed the core domain take the reset in their logic
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // the low address bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        ctrl_in_reset,
  output logic        ctrl_chz_en,
  output logic        ctrl_eng_en,
  output logic        ctrl_hold,
  output logic [11:0] ctrl_dwell_len,
  output logic [3:0]  ctrl_leak,
  output logic [25:0] ctrl_accept_thr,
  output logic [25:0] ctrl_reject_thr,

  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_ready,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic [1:0]  ack_resp,

  input  logic        chz_running,
  input  logic        held,
  input  logic        sweep_active,
  input  logic        rt_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4841_0001;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_DWELL_LEN = 3'd3;
  localparam logic [2:0] REG_LEAK = 3'd4;
  localparam logic [2:0] REG_ACCEPT_THR = 3'd5;
  localparam logic [2:0] REG_REJECT_THR = 3'd6;

  localparam logic [15:0] PARTITION_BASE = 16'h1000;
  localparam logic [15:0] COEF_BASE = 16'h2000;
  localparam logic [15:0] BANK_BASE = 16'h4000;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] CORE_WAIT = 2'd2;

  logic [1:0]  state;
  logic        strobe_full;
  logic [15:2] address;
  logic [1:0]  response;
  logic        core_ready_sampled;
  logic        ack_toggle_sampled;
  logic [3:0]  status_sampled;

  // core-side status, sampled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_sampled <= 1'b0;
      ack_toggle_sampled <= 1'b0;
      status_sampled <= '0;
    end else begin
      core_ready_sampled <= core_ready;
      ack_toggle_sampled <= ack_toggle;
      status_sampled <= {rt_busy, sweep_active, held, chz_running};
    end
  end

  // acceptance
  logic idle;
  logic accept_write;
  logic accept_read;

  assign idle = state == IDLE && !s_axi_bvalid && !s_axi_rvalid;
  assign accept_write = idle && s_axi_awvalid && s_axi_wvalid;
  assign accept_read = idle && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;

  // address decode
  logic ctrl_select;
  logic counter_select;
  logic core_select;

  assign ctrl_select = address[15:5] == '0 && address[4:2] != 3'd7;
  assign counter_select = address[15:6] == '0 && address[5] && (!address[4] || address[3:2] == 2'd0);
  assign core_select = counter_select
                    || address[15:10] == PARTITION_BASE[15:10]
                    || address[15:10] == COEF_BASE[15:10]
                    || address[15:12] == BANK_BASE[15:12];

  // The readies are high in the first cycle of DECODE, and the access is carried out
  // only if the valids are still high at its end. A master whose reset has begun may
  // drop them before that handshake.
  logic dropped;
  logic taken;

  assign dropped = (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) || (s_axi_arready && !s_axi_arvalid);
  assign taken = state == DECODE && !dropped;

  // decode outcome
  logic strobe_error;
  logic core_refused;
  logic aligned;
  logic decode_done;
  logic request_start;
  logic core_done;
  logic respond;
  logic [1:0] decode_response;

  assign strobe_error = req_write && !strobe_full;
  assign core_refused = core_select && !core_ready_sampled;
  assign aligned = ack_toggle_sampled == req_toggle;
  assign decode_done = taken && (!core_select || strobe_error || core_refused);
  assign request_start = taken && core_select && !strobe_error && core_ready_sampled && aligned;
  assign core_done = state == CORE_WAIT && (!core_ready_sampled || aligned);
  assign respond = decode_done || core_done;

  always_comb begin
    if (!ctrl_select && !core_select) begin
      decode_response = DECERR;
    end else if (strobe_error || core_refused) begin
      decode_response = SLVERR;
    end else begin
      decode_response = OKAY;
    end
  end

  // control register read
  logic [31:0] ctrl_read_data;

  always_comb begin
    case (address[4:2])
      REG_ID: ctrl_read_data = BLOCK_ID;
      REG_CTRL: ctrl_read_data = {29'd0, ctrl_hold, ctrl_eng_en, ctrl_chz_en};
      REG_STATUS: ctrl_read_data = {27'd0, status_sampled, core_ready_sampled};
      REG_DWELL_LEN: ctrl_read_data = {20'd0, ctrl_dwell_len};
      REG_LEAK: ctrl_read_data = {28'd0, ctrl_leak};
      REG_ACCEPT_THR: ctrl_read_data = {6'd0, ctrl_accept_thr};
      default: ctrl_read_data = {6'd0, ctrl_reject_thr};
    endcase
  end

  // transaction state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
      strobe_full <= 1'b0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_arready <= accept_read;
      if (accept_write) begin
        strobe_full <= s_axi_wstrb == 4'b1111;
      end
      if (accept_write || accept_read) begin
        state <= DECODE;
      end else if (respond || dropped) begin
        state <= IDLE;
      end else if (request_start) begin
        state <= CORE_WAIT;
      end
    end
  end

  assign s_axi_wready = s_axi_awready;

  // response, with the core's answer sampled every cycle until its toggle matches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= OKAY;
      s_axi_rdata <= '0;
    end else if (state == DECODE) begin
      response <= decode_response;
      s_axi_rdata <= ctrl_select && !strobe_error ? ctrl_read_data : '0;
    end else if (state == CORE_WAIT && !core_ready_sampled && !aligned) begin
      response <= SLVERR;
      s_axi_rdata <= '0;
    end else if (state == CORE_WAIT && !aligned) begin
      response <= ack_resp;
      s_axi_rdata <= ack_rdata;
    end
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  // bready and rready clear the valid flags directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= (respond && req_write) || (s_axi_bvalid && !s_axi_bready);
      s_axi_rvalid <= (respond && !req_write) || (s_axi_rvalid && !s_axi_rready);
    end
  end

  // everything below feeds the core domain and is reset in the logic rather
  // than through the reset pin, so that it changes only on a clock edge
  always_ff @(posedge clk) begin
    ctrl_in_reset <= !rst_n;
  end

  // request to the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      address <= '0;
      req_wdata <= '0;
    end else begin
      if (request_start) begin
        req_toggle <= !req_toggle;
      end
      if (accept_write) begin
        req_write <= 1'b1;
        address <= s_axi_awaddr[15:2];
        req_wdata <= s_axi_wdata;
      end else if (accept_read) begin
        req_write <= 1'b0;
        address <= s_axi_araddr[15:2];
      end
    end
  end

  assign req_addr = {address, 2'b00};

  // control registers
  logic       ctrl_write;
  logic [3:0] leak_limited;

  assign ctrl_write = taken && ctrl_select && req_write && strobe_full;
  assign leak_limited = req_wdata[3:0] > 4'(MAX_LEAK) ? 4'(MAX_LEAK) : req_wdata[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_chz_en <= 1'b0;
      ctrl_eng_en <= 1'b0;
      ctrl_hold <= 1'b0;
      ctrl_dwell_len <= 12'd8;
      ctrl_leak <= 4'(MAX_LEAK);
      ctrl_accept_thr <= '1;
      ctrl_reject_thr <= '0;
    end else begin
      if (!core_ready_sampled) begin
        ctrl_chz_en <= 1'b0;
        ctrl_eng_en <= 1'b0;
      end else if (ctrl_write && address[4:2] == REG_CTRL) begin
        ctrl_chz_en <= req_wdata[0];
        ctrl_eng_en <= req_wdata[1];
      end
      if (ctrl_write && address[4:2] == REG_CTRL) begin
        ctrl_hold <= req_wdata[2];
      end
      if (ctrl_write && address[4:2] == REG_DWELL_LEN) begin
        ctrl_dwell_len <= req_wdata[11:0];
      end
      if (ctrl_write && address[4:2] == REG_LEAK) begin
        ctrl_leak <= leak_limited;
      end
      if (ctrl_write && address[4:2] == REG_ACCEPT_THR) begin
        ctrl_accept_thr <= req_wdata[25:0];
      end
      if (ctrl_write && address[4:2] == REG_REJECT_THR) begin
        ctrl_reject_thr <= req_wdata[25:0];
      end
    end
  end

endmodule
