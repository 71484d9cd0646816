module corr_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        dwell_end,
  input  logic        corr_done,
  input  logic        init_done,
  output logic [63:0] applied_preamble,
  output logic [9:0]  applied_bin_step,
  output logic [7:0]  applied_cfar_scale
);

  localparam logic [5:0] ADDR_PRE_LO             = 6'd0;
  localparam logic [5:0] ADDR_PRE_HI             = 6'd1;
  localparam logic [5:0] ADDR_BIN_STEP           = 6'd2;
  localparam logic [5:0] ADDR_CFAR_SCALE         = 6'd3;
  localparam logic [5:0] ADDR_APPLIED_PRE_LO     = 6'd4;
  localparam logic [5:0] ADDR_APPLIED_PRE_HI     = 6'd5;
  localparam logic [5:0] ADDR_APPLIED_BIN_STEP   = 6'd6;
  localparam logic [5:0] ADDR_APPLIED_CFAR_SCALE = 6'd7;
  localparam logic [5:0] ADDR_CORRS              = 6'd8;
  localparam logic [5:0] ADDR_DWELLS             = 6'd9;
  localparam logic [5:0] ADDR_PSTATUS            = 6'd10;
  localparam logic [5:0] ADDR_APPLY              = 6'd63;

  // port registers
  logic        write;
  logic [5:0]  addr;
  logic [31:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      addr  <= '0;
      wdata <= '0;
    end else begin
      write <= cfg_we;
      addr  <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // shadow registers
  logic [31:0] shadow_pre_lo;
  logic [31:0] shadow_pre_hi;
  logic [9:0]  shadow_bin_step;
  logic [7:0]  shadow_cfar_scale;
  logic [3:0]  shadow_write;
  logic [3:0]  shadow_clk;

  assign shadow_write[0] = write && (addr == ADDR_PRE_LO);
  assign shadow_write[1] = write && (addr == ADDR_PRE_HI);
  assign shadow_write[2] = write && (addr == ADDR_BIN_STEP);
  assign shadow_write[3] = write && (addr == ADDR_CFAR_SCALE);

  for (genvar r = 0; r < 4; r++) begin : g_shadow_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (shadow_write[r]),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[r])
    );
  end

  always_ff @(posedge shadow_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pre_lo <= '0;
    end else begin
      shadow_pre_lo <= wdata;
    end
  end

  always_ff @(posedge shadow_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pre_hi <= '0;
    end else begin
      shadow_pre_hi <= wdata;
    end
  end

  always_ff @(posedge shadow_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_bin_step <= '0;
    end else begin
      shadow_bin_step <= wdata[9:0];
    end
  end

  always_ff @(posedge shadow_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_cfar_scale <= '0;
    end else begin
      shadow_cfar_scale <= wdata[7:0];
    end
  end

  // applied values, without a shadow write of the same cycle, which waits for the next apply
  logic apply;
  logic applied_clk;

  assign apply = dwell_end || (write && (addr == ADDR_APPLY));

  clock_gate u_applied_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_preamble   <= '0;
      applied_bin_step   <= '0;
      applied_cfar_scale <= '0;
    end else begin
      applied_preamble   <= {shadow_pre_hi, shadow_pre_lo};
      applied_bin_step   <= shadow_bin_step;
      applied_cfar_scale <= shadow_cfar_scale;
    end
  end

  // counters
  logic [31:0] corrs;
  logic [31:0] dwells;
  logic        corrs_clk;
  logic        dwells_clk;

  clock_gate u_corrs_gate (
    .clk       (clk),
    .enable    (corr_done),
    .scan_en   (scan_en),
    .gated_clk (corrs_clk)
  );

  clock_gate u_dwells_gate (
    .clk       (clk),
    .enable    (dwell_end),
    .scan_en   (scan_en),
    .gated_clk (dwells_clk)
  );

  always_ff @(posedge corrs_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrs <= '0;
    end else begin
      corrs <= corrs + 32'd1;
    end
  end

  always_ff @(posedge dwells_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwells <= '0;
    end else begin
      dwells <= dwells + 32'd1;
    end
  end

  // read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      case (addr)
        ADDR_PRE_LO:             cfg_rdata <= shadow_pre_lo;
        ADDR_PRE_HI:             cfg_rdata <= shadow_pre_hi;
        ADDR_BIN_STEP:           cfg_rdata <= {22'd0, shadow_bin_step};
        ADDR_CFAR_SCALE:         cfg_rdata <= {24'd0, shadow_cfar_scale};
        ADDR_APPLIED_PRE_LO:     cfg_rdata <= applied_preamble[31:0];
        ADDR_APPLIED_PRE_HI:     cfg_rdata <= applied_preamble[63:32];
        ADDR_APPLIED_BIN_STEP:   cfg_rdata <= {22'd0, applied_bin_step};
        ADDR_APPLIED_CFAR_SCALE: cfg_rdata <= {24'd0, applied_cfar_scale};
        ADDR_CORRS:              cfg_rdata <= corrs;
        ADDR_DWELLS:             cfg_rdata <= dwells;
        ADDR_PSTATUS:            cfg_rdata <= {31'd0, init_done};
        default:                 cfg_rdata <= '0;
      endcase
    end
  end

endmodule
