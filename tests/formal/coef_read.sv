module coef_read
  import hopacq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ctrl_in_reset,
  input  logic                            ctrl_chz_en,
  input  logic                            req_toggle,
  input  logic                            req_write,
  input  logic [15:0]                     req_addr,
  input  logic [31:0]                     req_wdata,
  input  logic                            bank_ack,
  input  logic [31:0]                     bank_rdata,
  input  logic [NUM_PARTITIONS-1:0][31:0] cfg_rdata,
  input  logic [4:0]                      count_pulse,
  input  logic                            in_valid,
  input  logic [11:0]                     in_i,
  input  logic [11:0]                     in_q
);

  // clock
  (* gclk *) logic step;
  logic clk_last;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk_last <= clk;
    started  <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (clk != clk_last);
    end
  end

  // design
  logic        core_rst_n;
  logic        init_active;
  logic        chz_running;
  logic        coef_req;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic        coef_err;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));

  regs_core u_regs_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .ctrl_in_reset (ctrl_in_reset),
    .ctrl_chz_en   (ctrl_chz_en),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .core_ready    (),
    .ack_toggle    (),
    .ack_rdata     (),
    .ack_resp      (),
    .init_active   (init_active),
    .chz_running   (chz_running),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .coef_err      (coef_err),
    .bank_req      (),
    .bank_write    (),
    .bank_addr     (),
    .bank_wdata    (),
    .bank_ack      (bank_ack),
    .bank_rdata    (bank_rdata),
    .cfg_we        (),
    .cfg_addr      (),
    .cfg_wdata     (),
    .cfg_rdata     (cfg_rdata),
    .fe_drop       (count_pulse[0]),
    .rt_drop       (count_pulse[1]),
    .dwell_tick    (count_pulse[2]),
    .retune_issued (count_pulse[3]),
    .frame_dealt   (count_pulse[4])
  );

  chz_pfb u_pfb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .init_active (init_active),
    .chz_en      (ctrl_chz_en),
    .chz_running (chz_running),
    .chz_clear   (),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_valid   (),
    .out_i       (),
    .out_q       (),
    .coef_req    (coef_req),
    .coef_write  (coef_write),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_ack    (coef_ack),
    .coef_rdata  (coef_rdata),
    .coef_err    (coef_err)
  );

  // the read data register as it would be if it took the RAM output in every cycle
  logic [31:0] every_cycle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      every_cycle <= '0;
    end else begin
      every_cycle <= u_pfb.u_coef.dout;
    end
  end

  // the filter takes the word with tap2_valid, the register block as a coefficient read
  // ends, and both must find it equal in the two registers
  logic filter_takes;
  logic register_takes;

  assign filter_takes   = u_pfb.tap2_valid;
  assign register_takes = u_regs_core.state == u_regs_core.UNIT_WAIT && u_regs_core.coef_access && u_regs_core.finish
                       && !u_regs_core.command_write && !coef_err;

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (reset_done && (filter_takes || register_takes)) begin
      assert (coef_rdata == every_cycle);
    end
  end

endmodule
