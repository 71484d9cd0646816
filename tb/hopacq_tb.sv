`timescale 1ns/1ps

module hopacq_tb;

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_SETUP = 8192;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_RETUNES = 4096;
  localparam int MAX_NODES = 8;
  localparam int MAX_ERRORS = 10;
  localparam int AXI_TIMEOUT = 4000;
  localparam int IDLE_CYCLES = 4000;
  localparam int NEVER = 32'h3fff_ffff;

  // cycles from the fe_valid strobe of sample B_d to the last report of dwell d
  // at a partition port, as given in the receiver specification, section Retune latency
  localparam int REPORT_DELAY = 160;
  // and from that report to the cycle in which the command is made, two cycles
  // before rt_valid when the link is idle and ready, from the same section
  localparam int COMMAND_DELAY = 262;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_DWELL_LEN = 16'h000C;
  localparam logic [15:0] REG_LEAK = 16'h0010;
  localparam logic [15:0] REG_ACCEPT_THR = 16'h0014;
  localparam logic [15:0] REG_REJECT_THR = 16'h0018;
  localparam logic [15:0] REG_FE_DROPS = 16'h0020;
  localparam logic [15:0] REG_RT_DROPS = 16'h0024;
  localparam logic [15:0] REG_DWELLS = 16'h0028;
  localparam logic [15:0] REG_RETUNES = 16'h002C;
  localparam logic [15:0] REG_FRAMES = 16'h0030;
  localparam logic [15:0] PARTITION_BASE = 16'h1000;
  localparam logic [15:0] COEF_BASE = 16'h2000;
  localparam logic [15:0] BANK_BASE = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h4841_0001;
  localparam logic [31:0] CTRL_CHZ_EN = 32'h1;
  localparam logic [31:0] CTRL_ENG_EN = 32'h2;
  localparam logic [31:0] CTRL_HOLD = 32'h4;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_CHZ_RUN = 1;
  localparam int STATUS_HELD = 2;
  localparam int STATUS_SWEEP = 3;
  localparam int STATUS_RT_BUSY = 4;

  localparam int PART_PRE_LO = 0;
  localparam int PART_PRE_HI = 1;
  localparam int PART_BIN_STEP = 2;
  localparam int PART_CFAR_SCALE = 3;
  localparam int PART_CORRS = 8;
  localparam int PART_DWELLS = 9;
  localparam int PART_PSTATUS = 10;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABORTED = -1;
  localparam int TIMED_OUT = -2;
  localparam int ANY_RESPONSE = -3;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 4;

  // ports
  logic        clk_core;
  logic        clk_ctrl;
  logic        rst_core_n;
  logic        rst_ctrl_n;
  logic        fe_valid;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic        rt_valid;
  logic [31:0] rt_data;
  logic        rt_ready;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  hopacq dut (
    .clk_core      (clk_core),
    .clk_ctrl      (clk_ctrl),
    .rst_core_n    (rst_core_n),
    .rst_ctrl_n    (rst_ctrl_n),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .rt_valid      (rt_valid),
    .rt_data       (rt_data),
    .rt_ready      (rt_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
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
  int ctrl_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ctrl) ctrl_cycle <= ctrl_cycle + 1;

  // run state and reporting
  string test_name = "workload";
  string case_name = "";
  string phase = "reset";
  int error_count = 0;
  string first_error = "";
  bit run_over = 1'b0;
  bit checks_on = 1'b0;
  int watchdog_limit = 400000;

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d error(s), first: %s", test_name, error_count, first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (run_over)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("ERROR cycle %0d (%s): %s", core_cycle, phase, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void note(string message);
    if (!run_over)
      $display("NOTE cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void figure(string name, string value);
    if (!run_over)
      $display("FIGURE %s %s", name, value);
  endfunction

  always @(posedge clk_core) begin
    if (core_cycle >= watchdog_limit && !run_over) begin
      fail($sformatf("watchdog expired after %0d core cycles", core_cycle));
      finish_run();
    end
  end

  // xorshift generator, so that a seed gives the same stimulus in every simulator
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // case files
  logic [31:0] params [0:7];
  logic [23:0] samples [0:MAX_SAMPLES-1];
  logic [47:0] setup_writes [0:MAX_SETUP-1];
  logic [79:0] events [0:MAX_EVENTS-1];
  logic [47:0] retunes [0:MAX_RETUNES-1];
  logic [31:0] scores [0:1023];
  logic [31:0] partition_expected [0:3];
  logic [15:0] nodes [0:MAX_NODES-1];
  int node_commands [0:MAX_NODES-1];

  int n_samples = 0;
  int n_setup = 0;
  int n_events = 0;
  int n_retunes = 0;
  int n_scores = 0;
  int dwell_len = 1;
  int n_partition = 0;
  int n_nodes = 0;

  // the command shown on the link sits in the output register, in front of the four queue entries
  localparam int RT_QUEUE_DEPTH = 4;
  int delivered_retunes = 0;
  int expected_rt_drops = 0;

  // words expected from a held link, after a line with their count and RT_DROPS
  logic [47:0] link_words [0:MAX_RETUNES];
  bit link_held = 1'b0;
  int rt_pulse_cycle = NEVER;
  int rt_pulse_command = -1;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit read_case_file(string path, int count);
    int fd;
    int lines;
    string line;
    if (count == 0)
      return 1'b1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    lines = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1)
        lines++;
    $fclose(fd);
    if (lines < count) begin
      fail($sformatf("case file %s has %0d lines, params.hex gives %0d", path, lines, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    if (!file_exists({dir, "params.hex"})) begin
      fail($sformatf("case %s not found (%sparams.hex)", name, dir));
      finish_run();
      return;
    end
    params[7] = 32'hffff_ffff;
    $readmemh({dir, "params.hex"}, params);
    if (params[7] === 32'hffff_ffff) begin
      fail($sformatf("%sparams.hex is incomplete", dir));
      finish_run();
      return;
    end
    n_samples = int'(params[0]);
    n_setup = int'(params[1]);
    n_events = int'(params[2]);
    n_retunes = int'(params[3]);
    n_scores = int'(params[4]);
    dwell_len = (params[5][11:0] == 0) ? 1 : int'(params[5][11:0]);
    n_partition = int'(params[6]);
    n_nodes = int'(params[7]);
    if (n_samples > MAX_SAMPLES || n_setup > MAX_SETUP || n_events > MAX_EVENTS ||
        n_retunes > MAX_RETUNES || !(n_scores inside {0, 1024}) || !(n_partition inside {0, 4}) ||
        n_nodes > MAX_NODES) begin
      fail($sformatf("case %s: counts out of range (%0d samples, %0d setup, %0d events, %0d retunes, %0d scores, %0d partition, %0d nodes)",
                     name, n_samples, n_setup, n_events, n_retunes, n_scores, n_partition, n_nodes));
      finish_run();
      return;
    end
    if (!read_case_file({dir, "samples.hex"}, n_samples) || !read_case_file({dir, "setup.hex"}, n_setup) ||
        !read_case_file({dir, "events.hex"}, n_events) || !read_case_file({dir, "retunes.hex"}, n_retunes) ||
        !read_case_file({dir, "scores.hex"}, n_scores) || !read_case_file({dir, "partition.hex"}, n_partition) ||
        !read_case_file({dir, "nodes.hex"}, n_nodes)) begin
      finish_run();
      return;
    end
    if (n_samples > 0) $readmemh({dir, "samples.hex"}, samples);
    if (n_setup > 0) $readmemh({dir, "setup.hex"}, setup_writes);
    if (n_events > 0) $readmemh({dir, "events.hex"}, events);
    if (n_retunes > 0) $readmemh({dir, "retunes.hex"}, retunes);
    if (n_scores > 0) $readmemh({dir, "scores.hex"}, scores);
    if (n_partition > 0) $readmemh({dir, "partition.hex"}, partition_expected);
    if (n_nodes > 0) $readmemh({dir, "nodes.hex"}, nodes);
    for (int i = 0; i < MAX_NODES; i++)
      node_commands[i] = 0;
    delivered_retunes = n_retunes;
    expected_rt_drops = 0;
    link_held = 1'b0;
    rt_pulse_cycle = NEVER;
    rt_pulse_command = -1;
    watchdog_limit = core_cycle + 300000 + 16 * n_samples + 80 * n_setup + 40 * n_events;
    note($sformatf("case %s: %0d samples, %0d setup writes, %0d events, %0d retune commands, DWELL_LEN %0d, %0d nodes",
                   name, n_samples, n_setup, n_events, n_retunes, dwell_len, n_nodes));
  endtask

  task automatic load_link();
    string path;
    path = {"tests/cases/", case_name, "/link.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s has no held-link file (%s)", case_name, path));
      return;
    end
    $readmemh(path, link_words);
    delivered_retunes = int'(link_words[0][47:32]);
    expected_rt_drops = int'(link_words[0][31:0]);
    if (delivered_retunes + expected_rt_drops != n_retunes) begin
      fail($sformatf("%s gives %0d words and %0d drops for %0d commands",
                     path, delivered_retunes, expected_rt_drops, n_retunes));
      return;
    end
    if (!read_case_file(path, delivered_retunes + 1))
      return;
    link_held = 1'b1;
    note($sformatf("held link: %0d of %0d commands expected to leave, RT_DROPS %0d",
                   delivered_retunes, n_retunes, expected_rt_drops));
  endtask

  function automatic logic [31:0] setup_value(logic [15:0] addr, logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < n_setup; i++)
      if (setup_writes[i][47:32] == addr)
        value = setup_writes[i][31:0];
    return value;
  endfunction

  function automatic int first_setup_address(logic [15:0] low, logic [15:0] high);
    for (int i = 0; i < n_setup; i++)
      if (setup_writes[i][47:32] >= low && setup_writes[i][47:32] <= high)
        return int'(setup_writes[i][47:32]);
    return -1;
  endfunction

  // frame and dwell counts follow from the sample count only when the
  // channelizer runs from the setup to the end with one DWELL_LEN
  function automatic bit stream_is_steady();
    if ((setup_value(REG_CTRL, 0) & (CTRL_CHZ_EN | CTRL_ENG_EN)) != (CTRL_CHZ_EN | CTRL_ENG_EN))
      return 1'b0;
    for (int i = 0; i < n_events; i++) begin
      if (events[i][47:32] == REG_DWELL_LEN)
        return 1'b0;
      if (events[i][47:32] == REG_CTRL && events[i][1:0] != 2'b11)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // resets
  int core_reset_assert = 0;
  int core_reset_release = NEVER;
  int ctrl_reset_assert = 0;
  int ctrl_reset_release = NEVER;
  int ctrl_reset_epoch = 0;

  task automatic pulse_core_reset(int cycles);
    rst_core_n = 1'b0;
    core_reset_assert = core_cycle;
    core_reset_release = NEVER;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_release = core_cycle;
    note($sformatf("core reset from cycle %0d to %0d", core_reset_assert, core_reset_release));
  endtask

  task automatic pulse_ctrl_reset(int cycles);
    rst_ctrl_n = 1'b0;
    ctrl_reset_assert = ctrl_cycle;
    ctrl_reset_release = NEVER;
    ctrl_reset_epoch++;
    repeat (cycles) @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_ctrl_n = 1'b1;
    ctrl_reset_release = ctrl_cycle;
    note($sformatf("control reset from control cycle %0d to %0d", ctrl_reset_assert, ctrl_reset_release));
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_ctrl_reset(CTRL_RESET_CYCLES);
    join
  endtask

  function automatic bit core_in_reset_window(int cycle);
    return cycle >= core_reset_assert && cycle <= core_reset_release + 1;
  endfunction

  function automatic bit ctrl_in_reset_window(int cycle);
    return cycle >= ctrl_reset_assert && cycle <= ctrl_reset_release + 1;
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic ctrl_wait(int cycles);
    repeat (cycles) begin
      @(posedge clk_ctrl);
      @(negedge clk_core);
    end
  endtask

  // ready inputs
  bit ready_random = 1'b0;
  bit rt_ready_level = 1'b1;

  always @(negedge clk_core) begin
    if (ready_random) begin
      rt_ready <= random_below(100) < 50;
      s_axi_bready <= random_below(100) < 50 && rst_ctrl_n;
      s_axi_rready <= random_below(100) < 50 && rst_ctrl_n;
    end else begin
      rt_ready <= rt_ready_level || core_cycle == rt_pulse_cycle;
      s_axi_bready <= rst_ctrl_n;
      s_axi_rready <= rst_ctrl_n;
    end
  end

  // AXI4-Lite port monitor
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic [1:0] last_bresp = 2'b00;
  logic [1:0] last_rresp = 2'b00;
  logic [31:0] last_rdata = 32'h0;
  int last_aw_cycle = 0;
  int last_ar_cycle = 0;
  int last_b_cycle = 0;
  int last_r_cycle = 0;
  bit trace_axi = 1'b0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  logic prev_awvalid = 1'b0;
  logic prev_awready = 1'b0;
  logic [15:0] prev_awaddr = 16'h0;
  logic prev_wvalid = 1'b0;
  logic prev_wready = 1'b0;
  logic [31:0] prev_wdata = 32'h0;
  logic prev_arvalid = 1'b0;
  logic prev_arready = 1'b0;
  logic [15:0] prev_araddr = 16'h0;
  logic prev_bvalid = 1'b0;
  logic prev_bready = 1'b0;
  logic [1:0] prev_bresp = 2'b00;
  logic prev_rvalid = 1'b0;
  logic prev_rready = 1'b0;
  logic [1:0] prev_rresp = 2'b00;
  logic [31:0] prev_rdata = 32'h0;

  always @(posedge clk_ctrl) begin
    bit write_accept;
    bit read_accept;
    bit b_taken;
    bit r_taken;
    bit resetting;
    bit quiet;

    write_accept = (s_axi_awvalid && s_axi_awready) === 1'b1;
    read_accept = (s_axi_arvalid && s_axi_arready) === 1'b1;
    b_taken = (s_axi_bvalid && s_axi_bready) === 1'b1;
    r_taken = (s_axi_rvalid && s_axi_rready) === 1'b1;
    resetting = ctrl_in_reset_window(ctrl_cycle);
    quiet = ctrl_cycle >= ctrl_reset_assert + 4 && ctrl_cycle <= ctrl_reset_release + 1;

    if (checks_on) begin
      if (quiet)
        assert (!(s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        else fail("AXI4-Lite ready or valid raised during control reset");
      if (!resetting) begin
        assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        else fail("AXI4-Lite ready or valid unknown");
        if (s_axi_awvalid && s_axi_wvalid)
          assert (s_axi_awready === s_axi_wready)
          else fail("awready and wready not raised together");
        if (s_axi_bvalid)
          assert (!$isunknown(s_axi_bresp) && s_axi_bresp != 2'b01)
          else fail($sformatf("illegal bresp %b", s_axi_bresp));
        if (s_axi_rvalid)
          assert (!$isunknown(s_axi_rresp) && s_axi_rresp != 2'b01 && (s_axi_rresp != 2'b00 || !$isunknown(s_axi_rdata)))
          else fail($sformatf("illegal rresp %b or unknown rdata", s_axi_rresp));
        if (prev_bvalid && !prev_bready)
          assert (s_axi_bvalid && s_axi_bresp == prev_bresp)
          else fail("bvalid dropped or bresp changed before bready");
        if (prev_rvalid && !prev_rready)
          assert (s_axi_rvalid && s_axi_rresp == prev_rresp && s_axi_rdata == prev_rdata)
          else fail("rvalid dropped or rdata changed before rready");
        if (prev_awvalid && !prev_awready)
          assert (s_axi_awvalid && s_axi_awaddr == prev_awaddr)
          else fail("awvalid dropped or awaddr changed before awready");
        if (prev_wvalid && !prev_wready)
          assert (s_axi_wvalid && s_axi_wdata == prev_wdata)
          else fail("wvalid dropped or wdata changed before wready");
        if (prev_arvalid && !prev_arready)
          assert (s_axi_arvalid && s_axi_araddr == prev_araddr)
          else fail("arvalid dropped or araddr changed before arready");
        assert (!(s_axi_bvalid && !write_open))
        else fail("bvalid without an accepted write");
        assert (!(s_axi_rvalid && !read_open))
        else fail("rvalid without an accepted read");
        assert (!((write_accept || read_accept) && ((write_open && !b_taken) || (read_open && !r_taken))))
        else fail("transaction accepted before the last response was taken");
        assert (!(write_accept && read_accept))
        else fail("write and read accepted in the same cycle");
      end
    end

    if (trace_axi) begin
      if (write_accept) note($sformatf("axi write %04x %08x strobe %b", s_axi_awaddr, s_axi_wdata, s_axi_wstrb));
      if (read_accept) note($sformatf("axi read %04x", s_axi_araddr));
      if (b_taken) note($sformatf("axi write response %s", response_name(int'(s_axi_bresp))));
      if (r_taken) note($sformatf("axi read response %s %08x", response_name(int'(s_axi_rresp)), s_axi_rdata));
    end

    // handshakes while the slave is being reset belong to no transfer of the bench
    if (resetting) begin
      write_accept = 1'b0;
      read_accept = 1'b0;
      b_taken = 1'b0;
      r_taken = 1'b0;
    end

    if (write_accept) begin
      aw_count <= aw_count + 1;
      last_aw_cycle <= core_cycle;
    end
    if ((s_axi_wvalid && s_axi_wready) === 1'b1 && !resetting)
      w_count <= w_count + 1;
    if (b_taken) begin
      b_count <= b_count + 1;
      last_bresp <= s_axi_bresp;
      last_b_cycle <= core_cycle;
    end
    if (read_accept) begin
      ar_count <= ar_count + 1;
      last_ar_cycle <= core_cycle;
    end
    if (r_taken) begin
      r_count <= r_count + 1;
      last_rresp <= s_axi_rresp;
      last_rdata <= s_axi_rdata;
      last_r_cycle <= core_cycle;
    end

    if (resetting) begin
      write_open <= 1'b0;
      read_open <= 1'b0;
    end else begin
      write_open <= write_accept || (write_open && !b_taken);
      read_open <= read_accept || (read_open && !r_taken);
    end

    prev_awvalid <= s_axi_awvalid;
    prev_awready <= s_axi_awready;
    prev_awaddr <= s_axi_awaddr;
    prev_wvalid <= s_axi_wvalid;
    prev_wready <= s_axi_wready;
    prev_wdata <= s_axi_wdata;
    prev_arvalid <= s_axi_arvalid;
    prev_arready <= s_axi_arready;
    prev_araddr <= s_axi_araddr;
    prev_bvalid <= s_axi_bvalid;
    prev_bready <= s_axi_bready;
    prev_bresp <= s_axi_bresp;
    prev_rvalid <= s_axi_rvalid;
    prev_rready <= s_axi_rready;
    prev_rresp <= s_axi_rresp;
    prev_rdata <= s_axi_rdata;
  end

  // AXI4-Lite master, whose users are served in the order they asked
  int axi_ticket_next = 0;
  int axi_ticket_now = 0;

  task automatic axi_acquire();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (ticket != axi_ticket_now)
      @(negedge clk_core);
  endtask

  task automatic axi_release();
    axi_ticket_now++;
  endtask

  task automatic wait_axi_idle();
    while (axi_ticket_next != axi_ticket_now)
      @(negedge clk_core);
  endtask

  task automatic idle_write_channels();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = random_word();
    s_axi_wdata = random_word();
    s_axi_wstrb = random_word();
  endtask

  task automatic idle_read_channel();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = random_word();
  endtask

  // a control reset also resets the master, so a transfer in flight is abandoned
  task automatic axi_write_locked(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output int resp);
    int epoch;
    int start_aw;
    int start_w;
    int start_b;
    int waited;

    epoch = ctrl_reset_epoch;
    start_aw = aw_count;
    start_w = w_count;
    start_b = b_count;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    resp = OKAY;

    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(negedge clk_core);
      if (ctrl_reset_epoch != epoch) begin
        idle_write_channels();
        resp = ABORTED;
        return;
      end
      if (aw_count != start_aw) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = random_word();
      end
      if (w_count != start_w) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random_word();
        s_axi_wstrb = random_word();
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %04x not accepted", addr));
        idle_write_channels();
        resp = TIMED_OUT;
        return;
      end
    end

    waited = 0;
    while (b_count == start_b) begin
      @(negedge clk_core);
      if (ctrl_reset_epoch != epoch) begin
        resp = ABORTED;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %04x", addr));
        resp = TIMED_OUT;
        return;
      end
    end
    resp = int'(last_bresp);
  endtask

  task automatic axi_read_locked(logic [15:0] addr, output int resp, output logic [31:0] data);
    int epoch;
    int start_ar;
    int start_r;
    int waited;

    epoch = ctrl_reset_epoch;
    start_ar = ar_count;
    start_r = r_count;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    resp = OKAY;
    data = 32'h0;

    waited = 0;
    while (ar_count == start_ar) begin
      @(negedge clk_core);
      if (ctrl_reset_epoch != epoch) begin
        idle_read_channel();
        resp = ABORTED;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %04x not accepted", addr));
        idle_read_channel();
        resp = TIMED_OUT;
        return;
      end
    end
    idle_read_channel();

    waited = 0;
    while (r_count == start_r) begin
      @(negedge clk_core);
      if (ctrl_reset_epoch != epoch) begin
        resp = ABORTED;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %04x", addr));
        resp = TIMED_OUT;
        return;
      end
    end
    resp = int'(last_rresp);
    data = last_rdata;
  endtask

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output int resp);
    axi_acquire();
    axi_write_locked(addr, data, strb, resp);
    axi_release();
  endtask

  task automatic axi_read(logic [15:0] addr, output int resp, output logic [31:0] data);
    axi_acquire();
    axi_read_locked(addr, resp, data);
    axi_release();
  endtask

  function automatic string response_name(int resp);
    case (resp)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      ABORTED: return "aborted";
      TIMED_OUT: return "timeout";
      default: return "?";
    endcase
  endfunction

  task automatic write_expect(logic [15:0] addr, logic [31:0] data, int expected, string what);
    int resp;
    axi_write(addr, data, 4'b1111, resp);
    if (resp != TIMED_OUT && resp != expected)
      fail($sformatf("%s: write %08x to %04x answered %s, expected %s",
                     what, data, addr, response_name(resp), response_name(expected)));
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] expected_data, logic [31:0] mask,
                             int expected, string what);
    int resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    if (resp == TIMED_OUT)
      return;
    if (resp != expected)
      fail($sformatf("%s: read of %04x answered %s, expected %s",
                     what, addr, response_name(resp), response_name(expected)));
    else if (expected == OKAY && (data & mask) !== (expected_data & mask))
      fail($sformatf("%s: read of %04x gave %08x, expected %08x (mask %08x)",
                     what, addr, data, expected_data, mask));
  endtask

  task automatic read_value(logic [15:0] addr, output logic [31:0] data, input string what);
    int resp;
    axi_read(addr, resp, data);
    if (resp != OKAY && resp != TIMED_OUT)
      fail($sformatf("%s: read of %04x answered %s", what, addr, response_name(resp)));
  endtask

  function automatic logic [15:0] partition_address(int p, int r);
    return PARTITION_BASE + 16'(p * 'h100 + 4 * r);
  endfunction

  function automatic logic [15:0] bank_address(int f, int a);
    return BANK_BASE + 16'(f * 'h400 + 4 * a);
  endfunction

  task automatic wait_status(int bit_index, bit value, int timeout, string what);
    logic [31:0] status;
    int start;
    start = core_cycle;
    forever begin
      read_value(REG_STATUS, status, what);
      if (status[bit_index] === value)
        return;
      if (core_cycle - start > timeout) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %08x)",
                       what, bit_index, value, timeout, status));
        return;
      end
      core_wait(8);
    end
  endtask

  // CORE_READY rises 256 + 8 cycles after the release, give or take the
  // latency of the STATUS read
  task automatic wait_core_ready_after(int release_cycle, string what);
    logic [31:0] status;
    int resp;
    forever begin
      axi_read(REG_STATUS, resp, status);
      if (resp != OKAY) begin
        fail($sformatf("%s: STATUS read answered %s", what, response_name(resp)));
        return;
      end
      if (status[STATUS_CORE_READY]) begin
        if (last_ar_cycle < release_cycle + 250)
          fail($sformatf("%s: CORE_READY already set %0d cycles after the core reset ended",
                         what, last_ar_cycle - release_cycle));
        return;
      end
      if (last_ar_cycle > release_cycle + 264 + 24) begin
        fail($sformatf("%s: CORE_READY still clear %0d cycles after the core reset ended",
                       what, last_ar_cycle - release_cycle));
        return;
      end
      core_wait(2);
    end
  endtask

  // sample driver
  int sample_cycle [0:MAX_SAMPLES-1];
  int samples_sent = 0;
  bit samples_stop = 1'b0;
  int extra_strobes = 0;
  int extra_strobe_rate = 0;
  int late_strobes = 0;
  int late_strobe_rate = 0;
  int traffic_start_ns = 0;

  task automatic junk_sample();
    logic [31:0] junk;
    junk = random_word();
    fe_i = junk[11:0];
    fe_q = junk[27:16];
  endtask

  task automatic strobe_junk(int count);
    repeat (count) begin
      fe_valid = 1'b1;
      junk_sample();
      @(negedge clk_core);
      fe_valid = 1'b0;
      junk_sample();
      core_wait(7);
    end
  endtask

  task automatic drive_samples();
    int extra_at;
    samples_sent = 0;
    for (int k = 0; k < n_samples && !samples_stop; k++) begin
      // a strobe more than 8 cycles after the last one is accepted all the same
      if (late_strobe_rate > 0 && k > 0 && random_below(late_strobe_rate) == 0) begin
        fe_valid = 1'b0;
        core_wait(1 + random_below(3));
        late_strobes++;
      end
      fe_valid = 1'b1;
      {fe_i, fe_q} = samples[k];
      sample_cycle[k] = core_cycle;
      samples_sent = k + 1;
      extra_at = 0;
      if (extra_strobe_rate > 0 && random_below(extra_strobe_rate) == 0)
        extra_at = 1 + random_below(7);
      for (int j = 1; j < 8; j++) begin
        @(negedge clk_core);
        fe_valid = (j == extra_at);
        junk_sample();
      end
      if (extra_at != 0)
        extra_strobes++;
      @(negedge clk_core);
    end
    fe_valid = 1'b0;
  endtask

  task automatic wait_sample(int index);
    while (samples_sent <= index && !samples_stop)
      @(negedge clk_core);
    @(negedge clk_core);
  endtask

  bit events_stop = 1'b0;

  task automatic drive_events();
    for (int i = 0; i < n_events; i++) begin
      wait_sample(int'(events[i][79:48]));
      if (samples_stop || events_stop)
        return;
      write_expect(events[i][47:32], events[i][31:0], OKAY, $sformatf("event %0d", i));
    end
  endtask

  // retune link monitor
  int rt_count = 0;
  int rt_quiet_from = NEVER;
  bit rt_compare = 1'b1;
  bit rt_shown_ready = 1'b0;
  logic rt_prev_valid = 1'b0;
  logic rt_prev_taken = 1'b0;
  logic [31:0] rt_prev_data = 32'h0;
  int latency_max = -1;
  int latency_count = 0;

  // Each node of a case with nodes is commanded exactly once, with its family, the hop after
  // the dwell whose sweep made the command and that hop's channel. The dwell is the last one
  // whose reports had left before the command was shown, so the link must not hold commands
  // over a dwell end in such a case.
  function automatic int command_dwell();
    int dwell;
    int boundary;
    dwell = -1;
    forever begin
      boundary = 64 * ((dwell + 2) * dwell_len + 2);
      if (boundary >= samples_sent || sample_cycle[boundary] + REPORT_DELAY >= core_cycle)
        return dwell;
      dwell++;
    end
  endfunction

  function automatic void check_node_command(logic [31:0] data);
    int dwell;
    int family;
    int hop;
    int node;
    logic [31:0] word;
    dwell = command_dwell();
    family = int'(data[31:30]);
    hop = int'(data[29:22]);
    node = -1;
    for (int i = 0; i < n_nodes; i++)
      if (int'(nodes[i][9:8]) == family && (int'(nodes[i][7:0]) + dwell + 1) % 256 == hop)
        node = i;
    if (node < 0) begin
      fail($sformatf("command %08x of dwell %0d names family %0d hop %0d, the next hop of no node", data, dwell, family, hop));
      return;
    end
    word = setup_value(bank_address(family, hop), 32'h0);
    if (data[21:16] !== word[31:26])
      fail($sformatf("command %08x of dwell %0d names channel %0d, hop %0d of family %0d is on channel %0d",
                     data, dwell, data[21:16], hop, family, word[31:26]));
    node_commands[node]++;
    if (node_commands[node] > 1)
      fail($sformatf("command %08x of dwell %0d commands node %0d (family %0d, first hop %0d) again",
                     data, dwell, node, family, nodes[node][7:0]));
  endfunction

  function automatic void check_nodes_commanded();
    for (int i = 0; i < n_nodes; i++)
      if (node_commands[i] != 1)
        fail($sformatf("node %0d (family %0d, first hop %0d) commanded %0d times, expected once",
                       i, nodes[i][9:8], nodes[i][7:0], node_commands[i]));
  endfunction

  function automatic void retune_taken(logic [31:0] data, bit issued_ready);
    logic [31:0] expected;
    int command;
    int dwell;
    int boundary;
    int latency;
    if (core_cycle >= rt_quiet_from) begin
      fail($sformatf("retune command %08x after the core reset", data));
      return;
    end
    if (!rt_compare) begin
      note($sformatf("retune %08x", data));
      rt_count++;
      return;
    end
    if (n_nodes > 0)
      check_node_command(data);
    if (rt_count >= delivered_retunes) begin
      fail($sformatf("unexpected retune command %08x, only %0d expected", data, delivered_retunes));
      rt_count++;
      return;
    end
    command = link_held ? int'(link_words[rt_count + 1][47:32]) : rt_count;
    expected = link_held ? link_words[rt_count + 1][31:0] : retunes[rt_count][31:0];
    dwell = int'(retunes[command][47:32]);
    if (data !== expected && link_held) begin
      fail($sformatf("held link word %0d is %08x, expected %08x (command %0d of dwell %0d)",
                     rt_count, data, expected, command, dwell));
    end else if (data !== expected) begin
      fail($sformatf("retune command %0d is %08x, expected %08x (dwell %0d)", rt_count, data, expected, dwell));
    end else begin
      boundary = 64 * ((dwell + 1) * dwell_len + 2);
      if (issued_ready && boundary < samples_sent) begin
        latency = core_cycle - (sample_cycle[boundary] + REPORT_DELAY);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        note($sformatf("retune %0d dwell %0d %08x latency %0d", command, dwell, data, latency));
      end else begin
        note($sformatf("retune %0d dwell %0d %08x", command, dwell, data));
      end
      if (command == rt_pulse_command)
        note($sformatf("same-cycle case seen: command %0d, made with the queue full in the rt_ready pulse of cycle %0d, kept and sent as word %0d",
                       command, rt_pulse_cycle, rt_count));
    end
    rt_count++;
  endfunction

  always @(posedge clk_core) begin
    bit resetting;
    bit quiet;
    bit shown_new;
    bit issued_ready;

    resetting = core_in_reset_window(core_cycle);
    quiet = core_cycle >= core_reset_assert + 4 && core_cycle <= core_reset_release + 1;
    // a command that follows a taken one at once has waited in the queue, so
    // only one shown after an idle cycle with rt_ready high counts for latency
    shown_new = rt_valid === 1'b1 && (!rt_prev_valid || rt_prev_taken);
    issued_ready = shown_new ? (rt_ready === 1'b1 && !rt_prev_valid) : rt_shown_ready;

    if (checks_on) begin
      if (quiet)
        assert (rt_valid === 1'b0)
        else fail("rt_valid high during core reset");
      if (!resetting) begin
        assert (!$isunknown(rt_valid) && !(rt_valid && $isunknown(rt_data)))
        else fail("rt_valid or rt_data unknown");
        if (rt_prev_valid && !rt_prev_taken)
          assert (rt_valid === 1'b1 && rt_data === rt_prev_data)
          else fail($sformatf("rt_valid dropped or rt_data changed (%08x to %08x) before rt_ready", rt_prev_data, rt_data));
      end
      if (core_cycle == rt_pulse_cycle && (rt_valid && rt_ready) !== 1'b1)
        fail($sformatf("rt_ready pulse took no word (rt_valid %b, rt_ready %b), expected the word shown on the held link to leave",
                       rt_valid, rt_ready));
      if ((rt_valid && rt_ready) === 1'b1)
        retune_taken(rt_data, issued_ready);
    end

    rt_shown_ready <= issued_ready;
    rt_prev_valid <= rt_valid === 1'b1;
    rt_prev_taken <= (rt_valid && rt_ready) === 1'b1;
    rt_prev_data <= rt_data;
  end

  task automatic report_latency();
    if (latency_count > 0)
      figure("retune_latency_cycles", $sformatf("%0d", latency_max));
    else if (n_retunes > 0)
      note("no retune command was issued with the link ready, so no latency was measured");
  endtask

  // case sequence, where runs that compare no commands leave out the
  // family-bank words to save time (the initialization sweep has cleared them)
  bit skip_bank_setup = 1'b0;

  task automatic setup_case(string name);
    phase = "setup";
    load_case(name);
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready before setup");
    for (int i = 0; i < n_setup; i++)
      if (!(skip_bank_setup && setup_writes[i][47:32] >= BANK_BASE))
        write_expect(setup_writes[i][47:32], setup_writes[i][31:0], OKAY, $sformatf("setup write %0d", i));
    wait_status(STATUS_CHZ_RUN, 1'b1, 2000, "channelizer start");
  endtask

  task automatic run_traffic();
    phase = "traffic";
    traffic_start_ns = int'($realtime);
    fork
      drive_samples();
      drive_events();
    join
  endtask

  task automatic check_counter(logic [15:0] addr, logic [31:0] expected, string name);
    read_expect(addr, expected, 32'hffff_ffff, OKAY, name);
  endtask

  // runs derived from a case read back every fourth family-bank word
  int score_stride = 1;

  // blocked retune link

  task automatic block_link_after_first();
    while (rt_count < 1 && samples_sent < n_samples)
      @(negedge clk_core);
    rt_ready_level = 1'b0;
  endtask

  // rt_ready high for exactly the cycle in which the first command that finds the
  // queue full is made, which is known only from the sample that ends its dwell
  task automatic pulse_on_full_queue();
    int dwell;
    int boundary;
    rt_pulse_command = RT_QUEUE_DEPTH + 1;
    if (rt_pulse_command >= n_retunes) begin
      fail($sformatf("case %s has %0d commands, at least %0d needed to fill the retune queue",
                     case_name, n_retunes, rt_pulse_command + 1));
      return;
    end
    dwell = int'(retunes[rt_pulse_command][47:32]);
    boundary = 64 * ((dwell + 1) * dwell_len + 2);
    if (boundary >= n_samples) begin
      fail($sformatf("dwell %0d of command %0d ends after the last sample", dwell, rt_pulse_command));
      return;
    end
    wait_sample(boundary);
    rt_pulse_cycle = sample_cycle[boundary] + REPORT_DELAY + COMMAND_DELAY;
    note($sformatf("rt_ready pulse set for cycle %0d, in which command %0d of dwell %0d is made with the queue full",
                   rt_pulse_cycle, rt_pulse_command, dwell));
  endtask

  task automatic final_checks(int expected_fe_drops);
    logic [31:0] data;
    logic [31:0] frames;
    logic [31:0] dwells;
    logic [31:0] corrs [0:3];
    logic [31:0] partition_dwells [0:3];
    int resp;
    int mismatches;
    int waited;

    phase = "drain";
    core_wait(IDLE_CYCLES);
    rt_ready_level = 1'b1;
    waited = 0;
    while (rt_count < delivered_retunes && waited < 20000) begin
      core_wait(8);
      waited += 8;
    end
    if (rt_count != delivered_retunes)
      fail($sformatf("%0d of %0d retune commands seen", rt_count, delivered_retunes));
    if (rt_compare)
      check_nodes_commanded();

    phase = "read-back";
    if (n_scores > 0) begin
      wait_status(STATUS_HELD, 1'b1, 20000, "HELD before score read-back");
      mismatches = 0;
      for (int w = 0; w < 1024; w += score_stride) begin
        axi_read(bank_address(w / 256, w % 256), resp, data);
        if (resp != OKAY) begin
          fail($sformatf("family %0d hop %0d read answered %s", w / 256, w % 256, response_name(resp)));
        end else if (data !== scores[w]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("family %0d hop %0d reads %08x, expected %08x", w / 256, w % 256, data, scores[w]));
        end
      end
      if (mismatches > 0)
        note($sformatf("%0d of %0d family-bank words differ", mismatches, 1024 / score_stride));
    end

    for (int r = 0; r < n_partition; r++)
      read_expect(partition_address(0, 4 + r), partition_expected[r], 32'hffff_ffff, OKAY,
                  $sformatf("partition 0 register %0d", 4 + r));

    for (int p = 0; p < 4; p++) begin
      read_expect(partition_address(p, PART_PSTATUS), 32'h1, 32'h1, OKAY, $sformatf("partition %0d PSTATUS", p));
      read_value(partition_address(p, PART_CORRS), corrs[p], "CORRS");
      read_value(partition_address(p, PART_DWELLS), partition_dwells[p], "partition DWELLS");
    end
    read_value(REG_FRAMES, frames, "FRAMES");
    read_value(REG_DWELLS, dwells, "DWELLS");
    for (int p = 0; p < 4; p++) begin
      if (corrs[p] !== corrs[0])
        fail($sformatf("partition %0d CORRS %0d differs from partition 0 (%0d)", p, corrs[p], corrs[0]));
      if (partition_dwells[p] !== dwells)
        fail($sformatf("partition %0d DWELLS %0d differs from DWELLS %0d", p, partition_dwells[p], dwells));
    end
    if (stream_is_steady()) begin
      if (corrs[0] !== 16 * frames)
        fail($sformatf("CORRS %0d is not 16 x FRAMES (%0d)", corrs[0], frames));
      if (frames != n_samples / 64 - 1)
        fail($sformatf("FRAMES %0d, expected %0d for %0d samples", frames, n_samples / 64 - 1, n_samples));
      if (dwells != frames / dwell_len)
        fail($sformatf("DWELLS %0d, expected %0d", dwells, frames / dwell_len));
      check_counter(REG_FE_DROPS, expected_fe_drops, "FE_DROPS");
    end
    check_counter(REG_RETUNES, n_retunes, "RETUNES");
    check_counter(REG_RT_DROPS, expected_rt_drops, "RT_DROPS");
    read_expect(REG_STATUS, 32'h1, 32'h19, OKAY, "STATUS after the run");
  endtask

  task automatic run_case(string name, int expected_fe_drops);
    setup_case(name);
    run_traffic();
    final_checks(expected_fe_drops);
    report_latency();
  endtask

  // tests
  task automatic test_plain(string name);
    run_case(name, 0);
  endtask

  // both reads of CORRS are issued in the cycle after their strobe, so the
  // cycle count between them is exact
  task automatic measure_correlation_interval();
    int first_sample;
    int last_sample;
    int first_cycle;
    int last_cycle;
    int resp;
    logic [31:0] first_count;
    logic [31:0] last_count;
    int cycles;
    int count;

    first_sample = 64 * 8;
    last_sample = first_sample + 64 * ((n_samples - 64 * 3 - first_sample) / 64);
    if (last_sample <= first_sample) begin
      fail("case too short to measure the correlation interval");
      return;
    end

    while (samples_sent < first_sample - 2)
      @(negedge clk_core);
    axi_acquire();
    wait_sample(first_sample);
    axi_read_locked(partition_address(0, PART_CORRS), resp, first_count);
    first_cycle = last_ar_cycle;
    axi_release();

    while (samples_sent < last_sample - 2)
      @(negedge clk_core);
    axi_acquire();
    wait_sample(last_sample);
    axi_read_locked(partition_address(0, PART_CORRS), resp, last_count);
    last_cycle = last_ar_cycle;
    axi_release();

    cycles = last_cycle - first_cycle;
    count = int'(last_count - first_count);
    if (count <= 0) begin
      fail($sformatf("CORRS did not advance (%0d then %0d)", first_count, last_count));
      return;
    end
    note($sformatf("CORRS %0d at cycle %0d, %0d at cycle %0d", first_count, first_cycle, last_count, last_cycle));
    if (cycles % count == 0)
      figure("correlation_interval_cycles", $sformatf("%0d", cycles / count));
    else
      figure("correlation_interval_cycles", $sformatf("%0.2f", real'(cycles) / real'(count)));
  endtask

  task automatic test_workload();
    setup_case(case_name);
    phase = "traffic";
    traffic_start_ns = int'($realtime);
    fork
      drive_samples();
      drive_events();
      measure_correlation_interval();
    join
    figure("traffic_start_ns", $sformatf("%0d", traffic_start_ns));
    figure("traffic_end_ns", $sformatf("%0d", int'($realtime)));
    final_checks(0);
    report_latency();
  endtask

  // two hopping nodes of different strength, each commanded once, then eight preloaded
  // hypotheses commanded in rank order behind a held link after a core reset, which
  // leaves the engine as after power-up
  task automatic test_multi_node();
    setup_case(case_name);
    run_traffic();
    final_checks(0);
    report_latency();

    // the pulse below is placed from the latency in the specification, so it must
    // be the one just measured, or it would miss the cycle of the command
    if (latency_count == 0 || latency_max != COMMAND_DELAY + 2)
      fail($sformatf("retune latency %0d cycles over %0d commands, the rt_ready pulse is placed for %0d",
                     latency_max, latency_count, COMMAND_DELAY + 2));

    phase = "core reset before the held link";
    pulse_core_reset(CORE_RESET_CYCLES);
    rt_count = 0;
    samples_sent = 0;
    rt_ready_level = 1'b0;
    setup_case("rank_order");
    load_link();
    phase = "traffic with the link held";
    fork
      drive_samples();
      drive_events();
      pulse_on_full_queue();
    join
    final_checks(0);
  endtask

  task automatic test_ready_toggle();
    ready_random = 1'b1;
    score_stride = 4;
    run_case(case_name, 0);
  endtask

  // late and dropped strobes, dropped commands, then late strobes on metrics
  task automatic test_fe_spacing();
    int dropped;
    int resp;
    phase = "initialization";
    core_wait(40);
    strobe_junk(3);
    dropped = 3;
    load_case(case_name);
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready");
    read_expect(REG_FE_DROPS, 3, 32'hffff_ffff, OKAY, "FE_DROPS after strobes during initialization");

    phase = "setup";
    if (setup_writes[n_setup - 1][47:32] != REG_CTRL)
      fail("the last setup write of the case is not CTRL");
    for (int i = 0; i < n_setup - 1; i++)
      write_expect(setup_writes[i][47:32], setup_writes[i][31:0], OKAY, $sformatf("setup write %0d", i));
    strobe_junk(5);
    dropped += 5;
    read_expect(REG_FE_DROPS, dropped, 32'hffff_ffff, OKAY, "FE_DROPS after strobes while stopped");
    axi_write(setup_writes[n_setup - 1][47:32], setup_writes[n_setup - 1][31:0], 4'b1111, resp);
    if (resp != OKAY)
      fail($sformatf("CTRL write answered %s", response_name(resp)));
    strobe_junk(2);
    dropped += 2;
    wait_status(STATUS_CHZ_RUN, 1'b1, 2000, "channelizer start");
    read_expect(REG_FE_DROPS, dropped, 32'hffff_ffff, OKAY, "FE_DROPS after strobes while starting");

    extra_strobe_rate = 8;
    late_strobe_rate = 16;
    score_stride = 4;
    load_link();
    phase = "traffic";
    fork
      drive_samples();
      drive_events();
      block_link_after_first();
    join
    note($sformatf("%0d extra strobes, %0d late strobes", extra_strobes, late_strobes));
    final_checks(dropped + extra_strobes);

    // A late strobe leaves a partition idle between two correlations, which the case
    // above cannot show, since its dwells are too short for a metric. The same spacing
    // runs once more on a case in which every magnitude reaches the scores.
    phase = "core reset between cases";
    pulse_core_reset(CORE_RESET_CYCLES);
    rt_count = 0;
    samples_sent = 0;
    extra_strobes = 0;
    late_strobes = 0;
    score_stride = 1;
    setup_case("magnitude_order");
    run_traffic();
    note($sformatf("%0d extra strobes, %0d late strobes", extra_strobes, late_strobes));
    final_checks(extra_strobes);
    report_latency();
  endtask

  task automatic check_reset_values(string what);
    read_expect(REG_ID, ID_VALUE, 32'hffff_ffff, OKAY, {what, ": ID"});
    read_expect(REG_CTRL, 32'h0, 32'hffff_ffff, OKAY, {what, ": CTRL"});
    read_expect(REG_DWELL_LEN, 32'd8, 32'hffff_ffff, OKAY, {what, ": DWELL_LEN"});
    read_expect(REG_LEAK, 32'd10, 32'hffff_ffff, OKAY, {what, ": LEAK"});
    read_expect(REG_ACCEPT_THR, 32'h03ff_ffff, 32'hffff_ffff, OKAY, {what, ": ACCEPT_THR"});
    read_expect(REG_REJECT_THR, 32'h0, 32'hffff_ffff, OKAY, {what, ": REJECT_THR"});
  endtask

  task automatic check_core_cleared(string what, int release_cycle);
    logic [31:0] value;
    int fe_bound;
    read_expect(REG_RT_DROPS, 0, 32'hffff_ffff, OKAY, {what, ": RT_DROPS"});
    read_expect(REG_DWELLS, 0, 32'hffff_ffff, OKAY, {what, ": DWELLS"});
    read_expect(REG_RETUNES, 0, 32'hffff_ffff, OKAY, {what, ": RETUNES"});
    read_expect(REG_FRAMES, 0, 32'hffff_ffff, OKAY, {what, ": FRAMES"});
    read_value(REG_FE_DROPS, value, {what, ": FE_DROPS"});
    fe_bound = (last_ar_cycle - release_cycle) / 8 + 1;
    if (value > fe_bound)
      fail($sformatf("%s: FE_DROPS %0d not cleared by the core reset (at most %0d strobes since)", what, value, fe_bound));
    for (int r = 0; r < 10; r++)
      read_expect(partition_address(0, r), 0, 32'hffff_ffff, OKAY, $sformatf("%s: partition 0 register %0d", what, r));
    for (int p = 0; p < 4; p++)
      read_expect(partition_address(p, PART_PSTATUS), 32'h1, 32'h1, OKAY, $sformatf("%s: partition %0d PSTATUS", what, p));
    read_expect(REG_STATUS, 32'h1, 32'h1b, OKAY, {what, ": STATUS"});
  endtask

  task automatic wait_retune_shown(string what);
    int start;
    start = core_cycle;
    while (rt_valid !== 1'b1) begin
      if (samples_sent >= n_samples || core_cycle - start > 16 * n_samples) begin
        fail($sformatf("%s: no retune command was shown before the samples ran out", what));
        return;
      end
      @(negedge clk_core);
    end
    if (rt_data !== retunes[0][31:0])
      fail($sformatf("%s: first command %08x, expected %08x", what, rt_data, retunes[0][31:0]));
  endtask

  // a family-bank access issued just after a sweep starts stays pending for
  // about 256 cycles, long enough for a reset to land on it
  int pending_resp = 0;
  logic [31:0] pending_data = 32'h0;
  bit pending_done = 1'b0;

  task automatic start_pending_bank_access(bit write, logic [15:0] addr, logic [31:0] data, output bit pending);
    int accepted;
    logic [31:0] status;
    int start;
    bit seen_idle;

    pending = 1'b0;
    for (int attempt = 0; attempt < 4 && !pending; attempt++) begin
      start = core_cycle;
      seen_idle = 1'b0;
      forever begin
        read_value(REG_STATUS, status, "wait for a sweep");
        if (status[STATUS_SWEEP] && seen_idle)
          break;
        seen_idle = !status[STATUS_SWEEP];
        if (core_cycle - start > 4 * 512 * dwell_len + 4096) begin
          fail("no sweep seen in STATUS");
          return;
        end
      end
      axi_acquire();
      pending_done = 1'b0;
      accepted = write ? aw_count : ar_count;
      fork
        begin
          if (write)
            axi_write_locked(addr, data, 4'b1111, pending_resp);
          else
            axi_read_locked(addr, pending_resp, pending_data);
          pending_done = 1'b1;
          axi_release();
        end
      join_none
      while ((write ? aw_count : ar_count) == accepted)
        @(negedge clk_core);
      ctrl_wait(2);
      pending = !pending_done;
      if (!pending) begin
        note("bank access completed before the reset, trying the next sweep");
        wait_axi_idle();
      end
    end
    if (!pending)
      fail("could not hold a bank access pending during a sweep");
  endtask

  task automatic wait_pending_done();
    int waited;
    waited = 0;
    while (!pending_done && waited < AXI_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    wait_axi_idle();
  endtask

  task automatic restart_channelizer(logic [31:0] ctrl_value);
    write_expect(REG_CTRL, ctrl_value, OKAY, "restart");
    wait_status(STATUS_CHZ_RUN, 1'b1, 2000, "channelizer restart");
  endtask

  // core reset alone
  task automatic test_reset_core();
    logic [31:0] ctrl_value;
    logic [31:0] dwell_value;
    bit pending;
    int offset;

    rt_ready_level = 1'b0;
    setup_case(case_name);
    ctrl_value = setup_value(REG_CTRL, 0);
    dwell_value = setup_value(REG_DWELL_LEN, 8);
    phase = "traffic";
    fork
      drive_samples();
      drive_events();
    join_none

    wait_retune_shown("command held by rt_ready");
    phase = "reset with a pending bank read";
    events_stop = 1'b1;
    start_pending_bank_access(1'b0, bank_address(1, 17), 0, pending);
    if (pending) begin
      rt_quiet_from = core_cycle + 4;
      pulse_core_reset(CORE_RESET_CYCLES);
      wait_pending_done();
      if (pending_resp != SLVERR)
        fail($sformatf("bank read pending at the core reset answered %s, expected SLVERR", response_name(pending_resp)));
      read_expect(REG_STATUS, 0, 32'h1, OKAY, "CORE_READY after the core reset");
      read_expect(REG_DWELL_LEN, dwell_value, 32'hffff_ffff, OKAY, "control register during initialization");
      wait_core_ready_after(core_reset_release, "core reset 1");
      read_expect(REG_CTRL, ctrl_value & ~(CTRL_CHZ_EN | CTRL_ENG_EN), 32'hffff_ffff, OKAY, "CTRL after core reset 1");
      check_core_cleared("core reset 1", core_reset_release);
    end

    for (int round = 2; round <= 3; round++) begin
      phase = $sformatf("core reset %0d", round);
      rt_ready_level = 1'b1;
      restart_channelizer(CTRL_CHZ_EN | CTRL_ENG_EN | CTRL_HOLD);
      write_expect(partition_address(0, PART_PRE_LO), 32'h5a00_0000 + round, OKAY, "core write before reset");
      if (round == 3)
        write_expect(partition_address(0, PART_PRE_HI), 32'h6b00_0000 + round, OKAY, "core write before reset");
      offset = random_below(40);
      core_wait(offset);
      pulse_core_reset(CORE_RESET_CYCLES);
      if (round == 2) begin
        write_expect(partition_address(0, PART_PRE_HI), 32'h7c00_0001, SLVERR, "core write in the first cycle after reset");
        read_expect(REG_DWELL_LEN, dwell_value, 32'hffff_ffff, OKAY, "control read after core reset");
        write_expect(bank_address(2, 3), 32'h5c00_1234, SLVERR, "family-bank write during initialization");
      end else begin
        read_expect(partition_address(0, PART_PRE_LO), 0, 0, SLVERR, "core read in the first cycle after reset");
        read_expect(REG_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID after core reset");
      end
      wait_core_ready_after(core_reset_release, phase);
      read_expect(REG_CTRL, CTRL_HOLD, 32'hffff_ffff, OKAY, "CTRL keeps HOLD only");
      check_core_cleared(phase, core_reset_release);
      if (round == 2)
        read_expect(bank_address(2, 3), 32'h0, 32'hffff_ffff, OKAY, "family-bank word written during initialization");
    end
    samples_stop = 1'b1;
    core_wait(16);
    test_core_reset_cuts();
  endtask

  // control reset alone
  task automatic test_reset_ctrl();
    logic [31:0] pre_hi;
    logic [31:0] channel_word;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] new_word;
    bit pending;
    int resp;
    logic [31:0] data;

    skip_bank_setup = 1'b1;
    rt_compare = 1'b0;
    setup_case(case_name);
    pre_hi = setup_value(partition_address(0, PART_PRE_HI), 0);
    channel_word = 32'h0;
    new_word = {~channel_word[31:26], 26'h0a5a5a5};
    phase = "traffic";
    fork
      drive_samples();
      drive_events();
    join_none
    core_wait(64 * 8 * (dwell_len + 3));

    phase = "reset with a pending bank write";
    events_stop = 1'b1;
    start_pending_bank_access(1'b1, bank_address(1, 9), new_word, pending);
    if (pending) begin
      pulse_ctrl_reset(CTRL_RESET_CYCLES);
      if (pending_resp != ABORTED)
        fail("bank write was not abandoned by the control reset");
      wait_pending_done();
      write_expect(REG_DWELL_LEN, 32'd5, OKAY, "write in the first cycle after the control reset");
      read_expect(REG_DWELL_LEN, 32'd5, 32'hffff_ffff, OKAY, "DWELL_LEN written after the control reset");
      read_expect(REG_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID after control reset");
      read_expect(REG_CTRL, 32'h0, 32'hffff_ffff, OKAY, "CTRL after control reset");
      read_expect(REG_LEAK, 32'd10, 32'hffff_ffff, OKAY, "LEAK after control reset");
      read_expect(REG_ACCEPT_THR, 32'h03ff_ffff, 32'hffff_ffff, OKAY, "ACCEPT_THR after control reset");
      read_expect(REG_REJECT_THR, 32'h0, 32'hffff_ffff, OKAY, "REJECT_THR after control reset");
      wait_status(STATUS_CHZ_RUN, 1'b0, 2000, "channelizer stops after control reset");
      wait_status(STATUS_SWEEP, 1'b0, 2000, "engine stops after control reset");
      read_expect(partition_address(0, PART_PRE_HI), pre_hi, 32'hffff_ffff, OKAY, "PRE_HI kept by control reset");
      read_value(bank_address(1, 9), first, "bank word after control reset");
      if (first !== new_word && first[31:26] !== channel_word[31:26])
        fail($sformatf("bank word reads %08x, neither the dropped write %08x nor channel %0d",
                       first, new_word, channel_word[31:26]));
      read_value(REG_FE_DROPS, first, "FE_DROPS");
      core_wait(200);
      read_value(REG_FE_DROPS, second, "FE_DROPS");
      if (second <= first)
        fail("strobes not dropped after the control reset stopped the channelizer");
    end

    for (int round = 2; round <= 3; round++) begin
      phase = $sformatf("control reset %0d", round);
      write_expect(partition_address(0, PART_PRE_LO), 32'h3c00_0000 + round, OKAY, "core write before reset");
      if (round == 3)
        write_expect(partition_address(0, PART_PRE_HI), 32'h4d00_0000 + round, OKAY, "core write before reset");
      core_wait(random_below(20));
      pulse_ctrl_reset(CTRL_RESET_CYCLES);
      read_expect(partition_address(0, PART_PRE_LO), 32'h3c00_0000 + round, 32'hffff_ffff, OKAY,
                  "core read in the first cycle after the control reset");
      read_expect(partition_address(0, PART_PRE_HI), round == 3 ? 32'h4d00_0003 : pre_hi, 32'hffff_ffff, OKAY,
                  "core read after the control reset");
    end

    phase = "read offered during control reset";
    fork
      pulse_ctrl_reset(CTRL_RESET_CYCLES);
      begin
        @(negedge clk_core);
        axi_read(REG_ID, resp, data);
      end
    join
    if (resp != OKAY || data !== ID_VALUE)
      fail($sformatf("ID read held through the control reset answered %s %08x", response_name(resp), data));
    samples_stop = 1'b1;
    core_wait(16);
    test_control_reset_cuts();
  endtask

  // one access left running in the background
  int access_resp = 0;
  logic [31:0] access_data = 32'h0;
  bit access_done = 1'b0;

  task automatic start_access(bit write, logic [15:0] addr, logic [31:0] data);
    access_done = 1'b0;
    fork
      begin
        if (write)
          axi_write(addr, data, 4'b1111, access_resp);
        else
          axi_read(addr, access_resp, access_data);
        access_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_access_done();
    while (!access_done)
      @(negedge clk_core);
  endtask

  // both resets together, with a core read offered in the first cycle after
  // the core reset ends, which must wait for the end of the control reset
  task automatic pulse_both_with_read();
    int ctrl_start;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    core_reset_assert = core_cycle;
    core_reset_release = NEVER;
    ctrl_reset_assert = ctrl_cycle;
    ctrl_reset_release = NEVER;
    ctrl_reset_epoch++;
    ctrl_start = ctrl_cycle;
    core_wait(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    core_reset_release = core_cycle;
    start_access(1'b0, partition_address(0, PART_PRE_LO), 0);
    while (ctrl_cycle < ctrl_start + CTRL_RESET_CYCLES)
      @(negedge clk_core);
    rst_ctrl_n = 1'b1;
    ctrl_reset_release = ctrl_cycle;
    note($sformatf("both resets from cycle %0d, core reset released at %0d, control reset at control cycle %0d",
                   core_reset_assert, core_reset_release, ctrl_reset_release));
    wait_access_done();
    if (access_resp != SLVERR)
      fail($sformatf("core read offered in the first cycle after the core reset answered %s, expected SLVERR",
                     response_name(access_resp)));
  endtask

  task automatic test_reset_both();
    bit pending;

    skip_bank_setup = 1'b1;
    rt_compare = 1'b0;
    setup_case(case_name);
    phase = "traffic";
    fork
      drive_samples();
    join_none

    phase = "both resets with a pending bank read";
    start_pending_bank_access(1'b0, bank_address(2, 33), 0, pending);
    rt_quiet_from = core_cycle + 4;
    pulse_both_with_read();
    if (pending && pending_resp != ABORTED)
      fail("bank read was not abandoned by the control reset");
    check_reset_values("after both resets");
    wait_core_ready_after(core_reset_release, "both resets");
    check_core_cleared("after both resets", core_reset_release);

    phase = "both resets, second round";
    restart_channelizer(CTRL_CHZ_EN | CTRL_ENG_EN);
    write_expect(partition_address(0, PART_PRE_LO), 32'h2e00_0001, OKAY, "core write before reset");
    @(posedge clk_ctrl);
    core_wait(2);
    pulse_both_resets();
    read_expect(REG_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID in the first cycle after both resets");
    check_reset_values("after both resets, second round");
    wait_core_ready_after(core_reset_release, "both resets, second round");
    check_core_cleared("after both resets, second round", core_reset_release);
    samples_stop = 1'b1;
    core_wait(16);
  endtask

  // a reset in every cycle of a partition register access
  task automatic test_reset_transfer();
    int duration;
    int start;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] value;
    logic [31:0] written;
    int resp;

    phase = "setup";
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready");
    hi = 32'h1111_0000;
    lo = 32'h2222_0000;
    write_expect(partition_address(0, PART_PRE_HI), hi, OKAY, "PRE_HI");
    write_expect(partition_address(0, PART_PRE_LO), lo, OKAY, "PRE_LO");

    start = core_cycle;
    start_access(1'b1, partition_address(0, PART_PRE_LO), lo);
    wait_access_done();
    duration = core_cycle - start;
    note($sformatf("a partition register write takes %0d core cycles", duration));
    if (duration > 200) begin
      fail("partition register write too slow to sweep a reset over it");
      return;
    end

    for (int kind = 0; kind < 2; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int offset = 0; offset <= duration + 2; offset++) begin
          phase = $sformatf("%s reset at cycle %0d of a %s", kind == 0 ? "control" : "core", offset,
                            write ? "write" : "read");
          written = lo + 32'h0001_0000 + offset;
          start_access(write, partition_address(0, write ? PART_PRE_LO : PART_PRE_HI), written);
          core_wait(offset);
          if (kind == 0) begin
            pulse_ctrl_reset(CTRL_RESET_CYCLES);
            read_expect(partition_address(0, PART_PRE_HI), hi, 32'hffff_ffff, OKAY,
                        "core read in the first cycle after the control reset");
            wait_access_done();
            if (!write && access_resp == OKAY && access_data !== hi)
              fail($sformatf("read finished before the control reset gave %08x, expected %08x", access_data, hi));
            read_value(partition_address(0, PART_PRE_LO), value, "PRE_LO after the control reset");
            if (write && access_resp == OKAY && value !== written)
              fail($sformatf("write answered OKAY before the control reset, PRE_LO reads %08x, expected %08x", value, written));
            else if (value !== lo && value !== written)
              fail($sformatf("PRE_LO reads %08x, neither %08x nor %08x", value, lo, written));
            lo = value;
          end else begin
            pulse_core_reset(CORE_RESET_CYCLES);
            read_expect(partition_address(0, PART_PRE_LO), 0, 0, SLVERR,
                        "core read in the first cycle after the core reset");
            wait_access_done();
            if (access_resp != OKAY && access_resp != SLVERR)
              fail($sformatf("access under the core reset answered %s", response_name(access_resp)));
            if (!write && access_resp == OKAY && access_data !== hi)
              fail($sformatf("read answered OKAY under the core reset with %08x, expected %08x", access_data, hi));
            wait_core_ready_after(core_reset_release, phase);
            read_expect(partition_address(0, PART_PRE_LO), 0, 32'hffff_ffff, OKAY, "PRE_LO cleared, no replay");
            read_expect(partition_address(0, PART_PRE_HI), 0, 32'hffff_ffff, OKAY, "PRE_HI cleared");
            hi = 32'h1111_0000 + offset;
            lo = 32'h0;
            write_expect(partition_address(0, PART_PRE_HI), hi, OKAY, "PRE_HI after the core reset");
          end
        end
      end
    end
  endtask

  // Transfers cut by a control reset. The slave sees rst_ctrl_n through its synchronizer,
  // so it is held in reset from the third control edge that samples the pin low to the
  // third that samples it high.
  bit cut_watch = 1'b0;
  int cut_low_edges = 0;
  int cut_high_edges = 0;
  bit cut_write_taken = 1'b0;
  bit cut_read_taken = 1'b0;

  always @(posedge clk_ctrl) begin
    if (cut_watch) begin
      if (cut_low_edges >= 3 && cut_high_edges <= 3
          && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) !== 1'b0)
        fail("ready or valid raised while the control reset holds the slave");
      if (s_axi_bvalid === 1'b1 && !cut_write_taken)
        fail("bvalid raised for a write whose handshake did not take place");
      if (s_axi_rvalid === 1'b1 && !cut_read_taken)
        fail("rvalid raised for a read whose handshake did not take place");
      if ((s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) === 1'b1)
        cut_write_taken = 1'b1;
      if ((s_axi_arvalid && s_axi_arready) === 1'b1)
        cut_read_taken = 1'b1;
      if (rst_ctrl_n === 1'b0)
        cut_low_edges++;
      else if (cut_low_edges > 0)
        cut_high_edges++;
    end
  end

  // The valids are first sampled at control edge C0, the readies follow at C1, and
  // rst_ctrl_n is first sampled low at C0 (cut 0) or C1 (cut 1). An asynchronous master
  // drops its valids as the pin falls, a synchronous one after the first control edge
  // that samples it low.
  task automatic cut_access(bit write, logic [15:0] addr, logic [31:0] data, int cut, bit synchronous,
                            output bit taken);
    axi_acquire();
    @(posedge clk_ctrl);
    @(negedge clk_core);
    cut_low_edges = 0;
    cut_high_edges = 0;
    cut_write_taken = 1'b0;
    cut_read_taken = 1'b0;
    cut_watch = 1'b1;
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'b1111;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    @(negedge clk_core);
    if (cut == 1) begin
      @(posedge clk_ctrl);
      @(negedge clk_core);
    end

    fork
      pulse_ctrl_reset(CTRL_RESET_CYCLES);
      begin
        if (synchronous) begin
          @(posedge clk_ctrl);
          @(negedge clk_core);
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    join
    ctrl_wait(6);

    cut_watch = 1'b0;
    taken = write ? cut_write_taken : cut_read_taken;
    idle_write_channels();
    idle_read_channel();
    axi_release();
  endtask

  // every access type, with a word that a control reset keeps wherever there is one
  task automatic test_control_reset_cuts();
    logic [15:0] targets [5];
    logic [15:0] addr;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] data;
    int coef_addr;
    int handshakes;
    bit taken;

    phase = "control reset cuts";
    coef_addr = first_setup_address(COEF_BASE, COEF_BASE + 16'h3fc);
    if (coef_addr < 0) begin
      fail("case setup writes no coefficient");
      return;
    end
    write_expect(REG_CTRL, 32'h0, OKAY, "channelizer stop");
    wait_status(STATUS_CHZ_RUN, 1'b0, 2000, "channelizer stop");
    wait_status(STATUS_SWEEP, 1'b0, 2000, "engine stop");
    targets[0] = bank_address(1, 77);
    targets[1] = 16'(coef_addr);
    targets[2] = partition_address(0, PART_PRE_LO);
    targets[3] = REG_DWELL_LEN;
    targets[4] = REG_FRAMES;

    handshakes = 0;
    for (int t = 0; t < 5; t++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int synchronous = 0; synchronous < 2; synchronous++) begin
          for (int cut = 0; cut < 2; cut++) begin
            addr = targets[t];
            phase = $sformatf("%s of %04x cut at C%0d, %s master", write ? "write" : "read", addr, cut,
                              synchronous ? "synchronous" : "asynchronous");
            if (t < 3) begin
              old = random_word();
              write_expect(addr, old, OKAY, "word before the cut");
            end else begin
              read_value(addr, old, "word before the cut");
            end
            data = ~old;
            cut_access(write, addr, data, cut, synchronous, taken);
            if (taken)
              handshakes++;
            read_value(addr, value, "word after the cut");
            if (addr == REG_DWELL_LEN)
              old = 32'd8;
            if (!taken && value !== old)
              fail($sformatf("%s of %04x with no handshake changed the word from %08x to %08x",
                             write ? "write" : "read", addr, old, value));
            else if (taken && value !== old && !(write && value === data))
              fail($sformatf("word %04x reads %08x, neither %08x nor the written %08x", addr, value, old, data));
          end
        end
      end
    end
    note($sformatf("%0d of %0d cut transfers had their handshake", handshakes, 8 * 5));
  endtask

  // a core reset first sampled at every core cycle from before the handshake of a
  // core-side access to after its response, with words that the reset keeps (kept)
  // or clears
  task automatic sweep_core_reset(bit write, logic [15:0] addr, bit kept, string what);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] written;
    int duration;
    int start;
    string answers;

    phase = $sformatf("core reset over a %s %s", what, write ? "write" : "read");
    old = 32'h0;
    if (kept) begin
      read_value(addr, old, "word before the sweep");
    end else if (!write) begin
      old = random_word();
      write_expect(addr, old, OKAY, "word before the sweep");
    end
    @(posedge clk_ctrl);
    @(negedge clk_core);
    start = core_cycle;
    start_access(write, addr, old);
    wait_access_done();
    duration = core_cycle - start;
    if (access_resp != OKAY || (!write && access_data !== old)) begin
      fail($sformatf("%s %s answered %s %08x", what, write ? "write" : "read", response_name(access_resp), access_data));
      return;
    end

    // the valids are offered half a cycle after a control edge, so the handshake is four
    // core edges later, and the reset is first sampled offset + 1 edges after the offer
    for (int offset = 0; offset <= duration + 2; offset++) begin
      phase = $sformatf("core reset first sampled at H%s%0d of a %s %s", offset < 3 ? "-" : "+",
                        offset < 3 ? 3 - offset : offset - 3, what, write ? "write" : "read");
      if (!kept && !write) begin
        old = random_word();
        write_expect(addr, old, OKAY, "word before the reset");
      end
      written = random_word();
      @(posedge clk_ctrl);
      @(negedge clk_core);
      start_access(write, addr, written);
      core_wait(offset);
      pulse_core_reset(CORE_RESET_CYCLES);
      wait_access_done();
      wait_core_ready_after(core_reset_release, phase);
      read_value(addr, value, "word after the core reset");
      if (access_resp != OKAY && access_resp != SLVERR)
        fail($sformatf("%s answered %s", what, response_name(access_resp)));
      else if (!write && access_resp == OKAY && access_data !== old)
        fail($sformatf("%s read answered OKAY with %08x, expected %08x", what, access_data, old));
      else if (!write && access_resp == SLVERR && access_data !== 32'h0)
        fail($sformatf("%s read answered SLVERR with %08x", what, access_data));
      else if (kept && write && access_resp == OKAY && value !== written)
        fail($sformatf("%s write answered OKAY, word reads %08x, expected %08x", what, value, written));
      else if (kept && write && access_resp == SLVERR && value !== old)
        fail($sformatf("%s write answered SLVERR, word reads %08x, expected %08x", what, value, old));
      else if (kept && !write && value !== old)
        fail($sformatf("%s read changed the word from %08x to %08x", what, old, value));
      else if (!kept && value !== 32'h0)
        fail($sformatf("%s reads %08x after the core reset, expected 0", what, value));
      old = kept ? value : 32'h0;
      answers = {answers, access_resp == OKAY ? "O" : access_resp == SLVERR ? "S" : "?"};
    end
    note($sformatf("%s %s with the core reset first sampled at H-3 to H+%0d answered %s (O OKAY, S SLVERR)",
                   what, write ? "write" : "read", duration - 1, answers));
  endtask

  task automatic test_core_reset_cuts();
    int coef_addr;
    coef_addr = first_setup_address(COEF_BASE, COEF_BASE + 16'h3fc);
    if (coef_addr < 0) begin
      fail("case setup writes no coefficient");
      return;
    end
    read_expect(REG_CTRL, 0, CTRL_CHZ_EN, OKAY, "CHZ_EN clear before the core reset sweeps");
    sweep_core_reset(1'b1, 16'(coef_addr), 1'b1, "coefficient");
    sweep_core_reset(1'b0, 16'(coef_addr), 1'b1, "coefficient");
    sweep_core_reset(1'b1, bank_address(3, 140), 1'b0, "family bank");
    sweep_core_reset(1'b0, bank_address(3, 140), 1'b0, "family bank");
  endtask

  task automatic check_decode_error(logic [15:0] addr);
    int resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    if (resp != DECERR)
      fail($sformatf("read of unmapped %04x answered %s", addr, response_name(resp)));
    axi_write(addr, random_word(), 4'b1111, resp);
    if (resp != DECERR)
      fail($sformatf("write to unmapped %04x answered %s", addr, response_name(resp)));
  endtask

  task automatic check_write_first(logic [15:0] addr, logic [31:0] data);
    int start_aw;
    int start_ar;
    int start_b;
    int start_r;
    int waited;
    int write_accept;
    int read_accept;

    axi_acquire();
    start_aw = aw_count;
    start_ar = ar_count;
    start_b = b_count;
    start_r = r_count;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'b1111;
    s_axi_araddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    write_accept = -1;
    read_accept = -1;
    waited = 0;
    while ((b_count == start_b || r_count == start_r) && waited < AXI_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
      if (write_accept < 0 && aw_count != start_aw) begin
        write_accept = last_aw_cycle;
        idle_write_channels();
      end
      if (read_accept < 0 && ar_count != start_ar) begin
        read_accept = last_ar_cycle;
        idle_read_channel();
      end
    end
    idle_write_channels();
    idle_read_channel();
    axi_release();

    if (waited >= AXI_TIMEOUT)
      fail($sformatf("write and read of %04x offered together did not both complete", addr));
    else if (!(read_accept > write_accept && write_accept >= 0 && last_r_cycle > last_b_cycle))
      fail($sformatf("write and read of %04x offered together: write taken at %0d, read at %0d",
                     addr, write_accept, read_accept));
    else if (last_rresp != 2'b00 || last_rdata !== data)
      fail($sformatf("read offered with a write to %04x gave %08x, expected %08x", addr, last_rdata, data));
  endtask

  // register interface rules
  task automatic test_axi_rules();
    int resp;
    logic [31:0] data;
    logic [31:0] status;
    int coef_addr;
    int bank_addr;
    int waited;
    int sweeps;
    logic [31:0] dwell_value;

    phase = "register rules";
    score_stride = 4;
    load_case(case_name);
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready");
    read_expect(REG_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID");
    read_expect(REG_ID + 16'h3, ID_VALUE, 32'hffff_ffff, OKAY, "ID at an unaligned address");
    check_reset_values("after reset");
    read_expect(REG_STATUS, 32'h1, 32'h1b, OKAY, "STATUS after reset");

    write_expect(REG_DWELL_LEN, 32'hffff_f123, OKAY, "DWELL_LEN");
    read_expect(REG_DWELL_LEN, 32'h123, 32'hffff_ffff, OKAY, "DWELL_LEN bits 11:0");
    write_expect(REG_LEAK, 32'd11, OKAY, "LEAK");
    read_expect(REG_LEAK, 32'd10, 32'hffff_ffff, OKAY, "LEAK above 10");
    write_expect(REG_LEAK, 32'd15, OKAY, "LEAK");
    read_expect(REG_LEAK, 32'd10, 32'hffff_ffff, OKAY, "LEAK above 10");
    write_expect(REG_LEAK + 16'h2, 32'd3, OKAY, "LEAK at an unaligned address");
    read_expect(REG_LEAK, 32'd3, 32'hffff_ffff, OKAY, "LEAK");
    write_expect(REG_ACCEPT_THR, 32'hffff_ffff, OKAY, "ACCEPT_THR");
    read_expect(REG_ACCEPT_THR, 32'h03ff_ffff, 32'hffff_ffff, OKAY, "ACCEPT_THR bits 25:0");
    write_expect(REG_REJECT_THR, 32'hfc00_0001, OKAY, "REJECT_THR");
    read_expect(REG_REJECT_THR, 32'h1, 32'hffff_ffff, OKAY, "REJECT_THR bits 25:0");
    write_expect(REG_CTRL, 32'hffff_fff8, OKAY, "CTRL unlisted bits");
    read_expect(REG_CTRL, 32'h0, 32'hffff_ffff, OKAY, "CTRL unlisted bits");

    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(REG_DWELL_LEN, 32'h21 + strobe, 4'(strobe), resp);
      if (resp != SLVERR)
        fail($sformatf("DWELL_LEN write with wstrb %b answered %s", 4'(strobe), response_name(resp)));
    end
    read_expect(REG_DWELL_LEN, 32'h123, 32'hffff_ffff, OKAY, "DWELL_LEN after refused writes");
    axi_write(partition_address(0, PART_PRE_HI), 32'h55, 4'b0111, resp);
    if (resp != SLVERR)
      fail($sformatf("partition write with wstrb 0111 answered %s", response_name(resp)));
    read_expect(partition_address(0, PART_PRE_HI), 32'h0, 32'hffff_ffff, OKAY, "PRE_HI after a refused write");

    check_decode_error(16'h001c);
    check_decode_error(16'h0034);
    check_decode_error(16'h0100);
    check_decode_error(16'h0ffc);
    check_decode_error(16'h1400);
    check_decode_error(16'h2400);
    check_decode_error(16'h3ffc);
    check_decode_error(16'h5000);
    check_decode_error(16'h8000);
    check_decode_error(16'hfffc);
    read_expect(REG_DWELL_LEN, 32'h123, 32'hffff_ffff, OKAY, "DWELL_LEN after unmapped writes");

    check_write_first(REG_LEAK, 32'd7);
    check_write_first(partition_address(0, PART_PRE_HI), 32'h1234_5678);
    for (int p = 0; p < 4; p++) begin
      read_expect(partition_address(p, PART_PRE_HI), 32'h1234_5678, 32'hffff_ffff, OKAY,
                  $sformatf("partition %0d PRE_HI after a broadcast write", p));
      read_expect(partition_address(p, 5), 32'h1234_5678, 32'hffff_ffff, OKAY,
                  $sformatf("partition %0d PRE_HI applied at once while stopped", p));
      read_expect(partition_address(p, PART_PSTATUS), 32'h1, 32'h1, OKAY, $sformatf("partition %0d PSTATUS", p));
    end
    write_expect(partition_address(2, 11), 32'hffff_ffff, OKAY, "unlisted partition register");
    read_expect(partition_address(2, 11), 32'h0, 32'hffff_ffff, OKAY, "unlisted partition register");
    read_expect(partition_address(3, 62), 32'h0, 32'hffff_ffff, OKAY, "unlisted partition register");
    write_expect(partition_address(1, PART_PRE_HI), 32'h0, OKAY, "PRE_HI restored");

    coef_addr = first_setup_address(COEF_BASE, COEF_BASE + 16'h3fc);
    bank_addr = first_setup_address(BANK_BASE, BANK_BASE + 16'h0ffc);
    if (coef_addr < 0 || bank_addr < 0) begin
      fail("case setup writes no coefficient or no family-bank word");
      return;
    end
    write_expect(16'(coef_addr), 32'h9876_5432, OKAY, "coefficient while stopped");
    read_expect(16'(coef_addr), 32'h9876_5432, 32'hffff_ffff, OKAY, "coefficient while stopped");
    write_expect(16'(bank_addr), 32'hfedc_ba98, OKAY, "family bank word");
    read_expect(16'(bank_addr), 32'hfedc_ba98, 32'hffff_ffff, OKAY, "family bank word");

    write_expect(REG_DWELL_LEN, 32'd8, OKAY, "DWELL_LEN restored");
    write_expect(REG_LEAK, 32'd10, OKAY, "LEAK restored");
    write_expect(REG_ACCEPT_THR, 32'h03ff_ffff, OKAY, "ACCEPT_THR restored");
    write_expect(REG_REJECT_THR, 32'h0, OKAY, "REJECT_THR restored");

    phase = "setup";
    for (int i = 0; i < n_setup; i++)
      write_expect(setup_writes[i][47:32], setup_writes[i][31:0], OKAY, $sformatf("setup write %0d", i));
    wait_status(STATUS_CHZ_RUN, 1'b1, 2000, "channelizer start");
    dwell_value = setup_value(REG_DWELL_LEN, 8);

    phase = "traffic";
    traffic_start_ns = int'($realtime);
    fork
      drive_samples();
      drive_events();
      begin
        read_expect(16'(coef_addr), 0, 0, SLVERR, "coefficient read while CHZ_EN");
        write_expect(16'(coef_addr), 32'h0bad_c0ef, SLVERR, "coefficient write while CHZ_EN");
        axi_write(REG_DWELL_LEN, 32'h7, 4'b0011, resp);
        if (resp != SLVERR)
          fail($sformatf("DWELL_LEN write with wstrb 0011 answered %s", response_name(resp)));
        read_expect(REG_DWELL_LEN, dwell_value, 32'hffff_ffff, OKAY, "DWELL_LEN during traffic");
        check_decode_error(16'h6000);
        sweeps = 0;
        waited = 0;
        while (sweeps < 3 && samples_sent < n_samples - 64 * (dwell_len + 4)) begin
          read_value(REG_STATUS, status, "STATUS during traffic");
          if (status[STATUS_SWEEP]) begin
            read_value(bank_address(3, 200), data, "bank read during a sweep");
            read_expect(REG_STATUS, 0, 32'h8, OKAY, "SWEEP after a bank read that waited for it");
            sweeps++;
          end
        end
        if (sweeps == 0)
          fail("no sweep seen during traffic");
        note($sformatf("bank read issued during %0d sweeps", sweeps));
      end
    join
    final_checks(0);
    report_latency();

    phase = "after the run";
    write_expect(REG_CTRL, 32'h0, OKAY, "CTRL cleared");
    wait_status(STATUS_CHZ_RUN, 1'b0, 2000, "channelizer stop");
    read_expect(16'(coef_addr), setup_value(16'(coef_addr), 0), 32'hffff_ffff, OKAY,
                "coefficient after a refused write");
  endtask

  // the hopping cases of the longer dwell, without and with the threshold
  task automatic test_hopping();
    run_case(case_name, 0);
    phase = "core reset between cases";
    pulse_core_reset(CORE_RESET_CYCLES);
    rt_count = 0;
    samples_sent = 0;
    run_case("hopping_cfar", 0);
  endtask

  // A DWELL_LEN above 2048 is the only one that counts frames into bit 11 of the dwell
  // timer, and the junk samples of one such dwell take about a million core cycles.
  localparam int LONG_DWELL = 2049;

  task automatic test_long_dwell();
    phase = "setup";
    watchdog_limit = core_cycle + 8 * 64 * (LONG_DWELL + 2) + 40000;
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready");
    write_expect(REG_DWELL_LEN, LONG_DWELL, OKAY, "DWELL_LEN");
    write_expect(REG_CTRL, CTRL_CHZ_EN, OKAY, "CTRL");
    wait_status(STATUS_CHZ_RUN, 1'b1, 2000, "channelizer start");

    // frame m is dealt while the samples of frame m + 2 arrive, and the dwell ends with
    // frame LONG_DWELL - 1
    phase = "traffic";
    strobe_junk(64 * (LONG_DWELL + 1));
    core_wait(64);
    read_expect(REG_FRAMES, LONG_DWELL - 1, 32'hffff_ffff, OKAY, "FRAMES one frame before the dwell end");
    read_expect(REG_DWELLS, 0, 32'hffff_ffff, OKAY, "DWELLS one frame before the dwell end");
    strobe_junk(64);
    core_wait(64);
    read_expect(REG_FRAMES, LONG_DWELL, 32'hffff_ffff, OKAY, "FRAMES");
    read_expect(REG_DWELLS, 1, 32'hffff_ffff, OKAY, "DWELLS after one long dwell");
  endtask

  function automatic string default_case(string name);
    case (name)
      "saturation", "config_traffic", "hold_release", "multi_node", "rank_order", "hopping": return name;
      "ready_toggle", "axi_rules": return "rank_order";
      "reset_core", "reset_ctrl", "reset_both", "reset_transfer", "fe_spacing": return "hold_release";
      default: return "workload";
    endcase
  endfunction

  initial begin
    int seed;

    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    fe_valid = 1'b0;
    fe_i = 12'h0;
    fe_q = 12'h0;
    rt_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 40'h0;
    for (int k = 0; k < MAX_SAMPLES; k++)
      sample_cycle[k] = 0;

    void'($value$plusargs("test=%s", test_name));
    trace_axi = $test$plusargs("trace_axi");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    case_name = default_case(test_name);
    void'($value$plusargs("case=%s", case_name));
    $display("NOTE test %s, case %s, seed %0d, clk_core period %0.3f ns", test_name, case_name, seed, period_ns);

    ctrl_reset_epoch = 1;
    repeat (5) @(posedge clk_ctrl);
    checks_on = 1'b1;
    repeat (3) @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    core_reset_release = core_cycle;
    ctrl_reset_release = ctrl_cycle;

    case (test_name)
      "workload": test_workload();
      "ready_toggle": test_ready_toggle();
      "saturation", "config_traffic", "hold_release", "rank_order": test_plain(case_name);
      "multi_node": test_multi_node();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "reset_both": test_reset_both();
      "reset_transfer": test_reset_transfer();
      "fe_spacing": test_fe_spacing();
      "axi_rules": test_axi_rules();
      "hopping": test_hopping();
      "long_dwell": test_long_dwell();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
