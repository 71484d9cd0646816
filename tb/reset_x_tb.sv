`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int RELEASE_TIMEOUT = 32;
  localparam int WINDOW = 600;
  localparam int MAX_REPORTS = 20;

  // ports
  logic        clk_core;
  logic        clk_ctrl;
  logic        rst_core_n;
  logic        rst_ctrl_n;
  logic        rt_valid;
  logic [31:0] rt_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [39:0] scan_out;

  // bready and rready stay low, so that a valid which leaves reset unknown is held and seen
  hopacq dut (
    .clk_core      (clk_core),
    .clk_ctrl      (clk_ctrl),
    .rst_core_n    (rst_core_n),
    .rst_ctrl_n    (rst_ctrl_n),
    .fe_valid      (1'b0),
    .fe_i          (12'd0),
    .fe_q          (12'd0),
    .rt_valid      (rt_valid),
    .rt_data       (rt_data),
    .rt_ready      (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // clocks, clk_ctrl rising with every other clk_core edge
  real period_ns = 6.51;

  initial begin
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  int core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // synchronized resets and an unreset register for the start-state probe
  logic core_reset_inside;
  logic ctrl_reset_inside;
  logic [2:0] probe;
`ifdef NETLIST
  assign core_reset_inside = dut.\u_rst_core.stage[2] ;
  assign ctrl_reset_inside = dut.\u_rst_ctrl.stage[2] ;
  assign probe = {dut.\u_rst_core.stage[2] , dut.\u_rst_core.stage[1] , dut.\u_rst_core.stage[0] };
`else
  assign core_reset_inside = dut.core_rst_n;
  assign ctrl_reset_inside = dut.ctrl_rst_n;
  assign probe = dut.u_rst_core.stage;
`endif

  // control outputs
  // rt_data and s_axi_rdata are left out because they mean nothing without rt_valid and s_axi_rvalid,
  // and every other output counts, scan_out too, which the netlist drives from its chains' last flops
  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{
    "rt_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "scan_out"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(rt_valid);
    unknown[1] = $isunknown(s_axi_awready);
    unknown[2] = $isunknown(s_axi_wready);
    unknown[3] = $isunknown(s_axi_bvalid);
    unknown[4] = $isunknown(s_axi_bresp);
    unknown[5] = $isunknown(s_axi_arready);
    unknown[6] = $isunknown(s_axi_rvalid);
    unknown[7] = $isunknown(s_axi_rresp);
    unknown[8] = $isunknown(scan_out);
    return unknown;
  endfunction

  function automatic string value_of(int index);
    case (index)
      0: return $sformatf("%b", rt_valid);
      1: return $sformatf("%b", s_axi_awready);
      2: return $sformatf("%b", s_axi_wready);
      3: return $sformatf("%b", s_axi_bvalid);
      4: return $sformatf("%b", s_axi_bresp);
      5: return $sformatf("%b", s_axi_arready);
      6: return $sformatf("%b", s_axi_rvalid);
      7: return $sformatf("%b", s_axi_rresp);
      default: return $sformatf("%h", scan_out);
    endcase
  endfunction

  // probe, before the first clock edge
  initial begin
    #1;
    $display("probe: u_rst_core.stage = %b, rt_valid = %b, s_axi_bvalid = %b", probe, rt_valid, s_axi_bvalid);
    if (!$isunknown(probe)) begin
      $error("registers do not start unknown: u_rst_core.stage is %b before the first clock edge", probe);
      $finish;
    end
  end

  // resets
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ctrl_reset();
    rst_ctrl_n = 1'b0;
    repeat (CTRL_RESET_CYCLES) @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_ctrl_n = 1'b1;
  endtask

  // the pins are asserted at time 0
  int known_since = -1;

  always @(negedge clk_core) begin
    if (known_since < 0 && unknown_outputs() == '0)
      known_since = core_cycle;
  end

  // sequence
  int window = WINDOW;
  int release_cycle;
  int first_known = -1;
  int errors = 0;
  int first_error [OUTPUTS];
  int error_count [OUTPUTS];
  logic [OUTPUTS-1:0] unknown;

  initial begin
    void'($value$plusargs("window=%d", window));
    if (window < 100) begin
      $error("window of %0d core cycles is shorter than 100", window);
      $finish;
    end

    // both resets from power-up, for their minimum lengths
    fork
      pulse_core_reset();
      pulse_ctrl_reset();
    join

    // wait for both synchronizers to let go
    repeat (RELEASE_TIMEOUT) begin
      if (core_reset_inside === 1'b1 && ctrl_reset_inside === 1'b1)
        break;
      @(negedge clk_core);
    end
    if (core_reset_inside !== 1'b1 || ctrl_reset_inside !== 1'b1) begin
      $error("synchronized resets not released %0d core cycles after the pins (core %b, ctrl %b)",
             RELEASE_TIMEOUT, core_reset_inside, ctrl_reset_inside);
      $finish;
    end
    release_cycle = core_cycle;
    $display("both synchronized resets released at core cycle %0d", release_cycle);

    // window, checked at every falling edge of clk_core
    for (int index = 0; index < OUTPUTS; index++) begin
      first_error[index] = -1;
      error_count[index] = 0;
    end
    for (int cycle = 0; cycle < window; cycle++) begin
      unknown = unknown_outputs();
      if (unknown == '0 && first_known < 0)
        first_known = cycle;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          errors++;
          error_count[index]++;
          if (first_error[index] < 0)
            first_error[index] = cycle;
          if (errors <= MAX_REPORTS)
            $display("ERROR %s is %s at core cycle %0d after release", NAMES[index], value_of(index), cycle);
        end
      end
      @(negedge clk_core);
    end

    // summary
    $display("window: %0d core cycles after release, %0d control outputs", window, OUTPUTS);
    if (known_since >= 0)
      $display("every control output known from core cycle %0d after the pins were asserted", known_since);
    if (first_known >= 0)
      $display("every control output known from core cycle %0d after release", first_known);
    else
      $display("some control output unknown in every cycle of the window");
    $display("data buses at the end of the window: rt_data %s, s_axi_rdata %s",
             $isunknown(rt_data) ? "unknown" : "known", $isunknown(s_axi_rdata) ? "unknown" : "known");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (error_count[index] > 0)
        $display("FAIL %s unknown in %0d cycles, first at core cycle %0d after release",
                 NAMES[index], error_count[index], first_error[index]);
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("%0d unknown control output samples after reset", errors);
    end
    $finish;
  end

endmodule
