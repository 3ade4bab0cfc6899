// =============================================================
// wae_control.sv    AXI4-Lite slave and local registers
// =============================================================

module wae_control (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_gate_held,
  output logic        cfg_reset_n,

  // AXI4-Lite slave
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [15:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [15:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  // Bridge
  output logic        ctl_req_valid,
  output logic        ctl_req_write,
  output logic [15:0] ctl_req_addr,
  output logic [31:0] ctl_req_wdata,
  input  logic        brg_done,
  input  logic [31:0] brg_rdata,
  input  logic        brg_error,
  input  logic        brg_core_ready,
  input  logic        brg_failure,
  input  logic        brg_drained
);

  // ===========================================================
  // Constants
  // ===========================================================

  localparam logic [31:0] ID_VALUE    = 32'h5741_4501;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [1:0]  REG_ID         = 2'd0;
  localparam logic [1:0]  REG_IRQ_STATUS = 2'd1;
  localparam logic [1:0]  REG_IRQ_ENABLE = 2'd2;
  localparam logic [1:0]  REG_SCRATCH    = 2'd3;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CORE_WAIT,
    ACCESS_BRIDGE_WAIT
  } access_state_t;

  // ===========================================================
  // Reset
  // ===========================================================

  logic reset_q;

  // The reset is kept while the divider's gate is held open, so that the
  // registers leave it on a full cfg_clk cycle when both resets end
  // together.
  always_ff @(posedge clk) begin
    reset_q <= cfg_rst_n && !cfg_gate_held;
  end

  assign cfg_reset_n = reset_q;

  // ===========================================================
  // Address and data channels
  // ===========================================================

  logic        awready_q;
  logic        aw_full;
  logic [15:0] aw_addr;
  logic        wready_q;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        arready_q;
  logic        ar_full;
  logic [15:0] ar_addr;

  logic aw_capture;
  logic w_capture;
  logic ar_capture;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic write_finish;
  logic read_finish;

  assign aw_capture = awready_q && cfg_awvalid;
  assign w_capture  = wready_q && cfg_wvalid;
  assign ar_capture = arready_q && cfg_arvalid;

  assign aw_full_next = (aw_full && !write_finish) || aw_capture;
  assign w_full_next  = (w_full && !write_finish) || w_capture;
  assign ar_full_next = (ar_full && !read_finish) || ar_capture;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      awready_q  <= 1'b0;
      aw_full    <= 1'b0;
      wready_q   <= 1'b0;
      w_full     <= 1'b0;
      arready_q  <= 1'b0;
      ar_full    <= 1'b0;
    end else begin
      awready_q <= !aw_full_next;
      aw_full   <= aw_full_next;
      wready_q  <= !w_full_next;
      w_full    <= w_full_next;
      arready_q <= !ar_full_next;
      ar_full   <= ar_full_next;
    end
  end

  // Channel holding registers
  always_ff @(posedge clk) begin
    if (awready_q)
      aw_addr <= cfg_awaddr;
    if (wready_q) begin
      w_data <= cfg_wdata;
      w_strb <= cfg_wstrb;
    end
    if (arready_q)
      ar_addr <= cfg_araddr;
  end

  assign cfg_awready = awready_q;
  assign cfg_wready  = wready_q;
  assign cfg_arready = arready_q;

  // ===========================================================
  // Access selection
  // ===========================================================

  access_state_t state;
  logic          req_valid_q;
  logic          req_write_q;
  logic [15:0]   req_addr_q;

  logic        write_complete;
  logic        start_write;
  logic        start_read;
  logic        start;
  logic [15:0] start_addr;
  logic        start_local;
  logic        strobe_bad;
  logic        local_write;
  logic        bridge_start;
  logic        bridge_finish;

  assign write_complete = aw_full && w_full;

  // Each channel holds one access, so a read and a write wait together only
  // when they arrived in the same cycle. The write then goes first.
  assign start_write = (state == ACCESS_IDLE) && write_complete && !cfg_bvalid;
  assign start_read  = (state == ACCESS_IDLE) && ar_full && !cfg_rvalid && !start_write;
  assign start       = start_write || start_read;
  assign start_addr  = start_write ? aw_addr : ar_addr;

  assign start_local  = (start_addr[15:4] == 12'h000) && (start_addr[1:0] == 2'b00);
  assign strobe_bad   = start_write && (w_strb != 4'hF);
  assign local_write  = start_write && start_local && !strobe_bad;
  assign bridge_start = start && !start_local && !strobe_bad;

  assign bridge_finish = (state == ACCESS_BRIDGE_WAIT) && brg_done;

  assign write_finish = (start_write && (start_local || strobe_bad))
                        || (bridge_finish && req_write_q);
  assign read_finish  = (start_read && start_local)
                        || (bridge_finish && !req_write_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state       <= ACCESS_IDLE;
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (bridge_start)
            state <= ACCESS_CORE_WAIT;
        end
        ACCESS_CORE_WAIT: begin
          if (brg_core_ready) begin
            req_valid_q <= 1'b1;
            state       <= ACCESS_BRIDGE_WAIT;
          end
        end
        ACCESS_BRIDGE_WAIT: begin
          if (brg_done)
            state <= ACCESS_IDLE;
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Request fields, held until the bridge answers
  always_ff @(posedge clk) begin
    if (bridge_start) begin
      req_write_q <= start_write;
      req_addr_q  <= start_addr;
    end
  end

  assign ctl_req_valid = req_valid_q;
  assign ctl_req_write = req_write_q;
  assign ctl_req_addr  = req_addr_q;
  assign ctl_req_wdata = w_data;

  // ===========================================================
  // Local registers
  // ===========================================================

  logic        irq_failure;
  logic        irq_drained;
  logic        irq_enable;
  logic        irq_drained_enable;
  logic [31:0] scratch;
  logic        failure_q;
  logic        failure_rise;
  logic        irq_q;
  logic        scratch_clk;
  logic [31:0] local_rdata;

  assign failure_rise = brg_failure && !failure_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      irq_failure        <= 1'b0;
      irq_drained        <= 1'b0;
      irq_enable         <= 1'b0;
      irq_drained_enable <= 1'b0;
      failure_q          <= 1'b0;
      irq_q              <= 1'b0;
    end else begin
      failure_q <= brg_failure;
      irq_q     <= (irq_failure && irq_enable) || (irq_drained && irq_drained_enable);

      // A new failure wins over a clear in the same cycle
      if (failure_rise)
        irq_failure <= 1'b1;
      else if (local_write && (start_addr[3:2] == REG_IRQ_STATUS) && w_data[0])
        irq_failure <= 1'b0;

      // A high drained level wins over a clear
      if (brg_drained)
        irq_drained <= 1'b1;
      else if (local_write && (start_addr[3:2] == REG_IRQ_STATUS) && w_data[1])
        irq_drained <= 1'b0;

      if (local_write && (start_addr[3:2] == REG_IRQ_ENABLE)) begin
        irq_enable         <= w_data[0];
        irq_drained_enable <= w_data[1];
      end
    end
  end

  assign cfg_irq = irq_q;

  // Scratch bank, clocked only when written or in reset
  wae_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (!reset_q || (local_write && (start_addr[3:2] == REG_SCRATCH))),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!reset_q)
      scratch <= '0;
    else
      scratch <= w_data;
  end

  always_comb begin
    case (start_addr[3:2])
      REG_ID:         local_rdata = ID_VALUE;
      REG_IRQ_STATUS: local_rdata = {30'b0, irq_drained, irq_failure};
      REG_IRQ_ENABLE: local_rdata = {30'b0, irq_drained_enable, irq_enable};
      default:        local_rdata = scratch;
    endcase
  end

  // ===========================================================
  // Responses
  // ===========================================================

  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  // The ready inputs drive the enables of the response registers
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
      rdata_q  <= '0;
    end else begin
      if (write_finish) begin
        bvalid_q <= 1'b1;
        if (strobe_bad || (bridge_finish && brg_error))
          bresp_q <= RESP_SLVERR;
        else
          bresp_q <= RESP_OKAY;
      end else if (cfg_bready) begin
        bvalid_q <= 1'b0;
      end

      if (read_finish) begin
        rvalid_q <= 1'b1;
        if (bridge_finish) begin
          rdata_q <= brg_rdata;
          rresp_q <= brg_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          rdata_q <= local_rdata;
          rresp_q <= RESP_OKAY;
        end
      end else if (cfg_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign cfg_bvalid = bvalid_q;
  assign cfg_bresp  = bresp_q;
  assign cfg_rvalid = rvalid_q;
  assign cfg_rresp  = rresp_q;
  assign cfg_rdata  = rdata_q;

endmodule
