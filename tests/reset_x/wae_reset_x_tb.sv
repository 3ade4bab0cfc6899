// =============================================================
// wae_reset_x_tb.sv    no unknown control output after reset
// =============================================================

`timescale 1ns/1ps

module wae_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;

  // -----------------------------------------------------------
  // Design ports
  // -----------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         core_cfg_phase;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [127:0] mac_rx_tdata;
  logic [15:0]  mac_rx_tkeep;
  logic         mac_rx_tlast;
  logic [1:0]   mac_rx_tuser;
  logic         mac_rx_tvalid;
  logic         mac_rx_tready;

  logic [127:0] mac_tx_tdata;
  logic [15:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic [1:0]   mac_tx_tuser;
  logic         mac_tx_tvalid;
  logic         mac_tx_tready;
  logic         mac_link_up;

  logic         wan_tx_valid;
  logic         wan_tx_ready;
  logic [127:0] wan_tx_data;
  logic         wan_tx_sop;
  logic         wan_tx_eop;
  logic [3:0]   wan_tx_bytes;
  logic [1:0]   wan_tx_kind;
  logic         wan_tx_abort;
  logic         wan_tx_credit;

  logic         wan_rx_valid;
  logic         wan_rx_ready;
  logic [127:0] wan_rx_data;
  logic         wan_rx_sop;
  logic         wan_rx_eop;
  logic [3:0]   wan_rx_bytes;
  logic [1:0]   wan_rx_kind;
  logic         wan_link_up;

  logic         cfg_rst_n;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [15:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [15:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  wae dut (.*);

  // -----------------------------------------------------------
  // Clock and idle inputs
  // -----------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = !core_clk;
  end

  // Every input is known from time zero. The receivers are ready, so that
  // the output registers' enables are known too.
  initial begin
    core_rst_n    = 1'b0;
    cfg_rst_n     = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    mac_rx_tdata  = '0;
    mac_rx_tkeep  = '0;
    mac_rx_tlast  = 1'b0;
    mac_rx_tuser  = '0;
    mac_rx_tvalid = 1'b0;
    mac_tx_tready = 1'b1;
    wan_tx_ready  = 1'b1;
    wan_tx_credit = 1'b0;
    wan_rx_valid  = 1'b0;
    wan_rx_data   = '0;
    wan_rx_sop    = 1'b0;
    wan_rx_eop    = 1'b0;
    wan_rx_bytes  = '0;
    wan_rx_kind   = '0;
    cfg_awvalid   = 1'b0;
    cfg_awaddr    = '0;
    cfg_wvalid    = 1'b0;
    cfg_wdata     = '0;
    cfg_wstrb     = '0;
    cfg_bready    = 1'b1;
    cfg_arvalid   = 1'b0;
    cfg_araddr    = '0;
    cfg_rready    = 1'b1;
  end

  // -----------------------------------------------------------
  // Checks
  // -----------------------------------------------------------

  int checked;
  int unknown;
  bit reported [string];

  task automatic check(string name, bit is_unknown, int cycle);
    checked++;
    if (is_unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown++;
      $display("reset_x: FAIL %s unknown in cycle %0d after reset", name, cycle);
    end
  endtask

  task automatic check_outputs(int cycle);
    check("core_cfg_phase", $isunknown(core_cfg_phase), cycle);
    check("scan_out",       $isunknown(scan_out),       cycle);
    check("mac_rx_tready",  $isunknown(mac_rx_tready),  cycle);
    check("mac_tx_tkeep",   $isunknown(mac_tx_tkeep),   cycle);
    check("mac_tx_tlast",   $isunknown(mac_tx_tlast),   cycle);
    check("mac_tx_tuser",   $isunknown(mac_tx_tuser),   cycle);
    check("mac_tx_tvalid",  $isunknown(mac_tx_tvalid),  cycle);
    check("mac_link_up",    $isunknown(mac_link_up),    cycle);
    check("wan_tx_valid",   $isunknown(wan_tx_valid),   cycle);
    check("wan_tx_sop",     $isunknown(wan_tx_sop),     cycle);
    check("wan_tx_eop",     $isunknown(wan_tx_eop),     cycle);
    check("wan_tx_bytes",   $isunknown(wan_tx_bytes),   cycle);
    check("wan_tx_kind",    $isunknown(wan_tx_kind),    cycle);
    check("wan_tx_abort",   $isunknown(wan_tx_abort),   cycle);
    check("wan_rx_ready",   $isunknown(wan_rx_ready),   cycle);
    check("wan_link_up",    $isunknown(wan_link_up),    cycle);
    check("cfg_awready",    $isunknown(cfg_awready),    cycle);
    check("cfg_wready",     $isunknown(cfg_wready),     cycle);
    check("cfg_bvalid",     $isunknown(cfg_bvalid),     cycle);
    check("cfg_bresp",      $isunknown(cfg_bresp),      cycle);
    check("cfg_arready",    $isunknown(cfg_arready),    cycle);
    check("cfg_rvalid",     $isunknown(cfg_rvalid),     cycle);
    check("cfg_rresp",      $isunknown(cfg_rresp),      cycle);
    check("cfg_irq",        $isunknown(cfg_irq),        cycle);

    // Data buses may be unknown only while their valid is low
    check("mac_tx_tdata", mac_tx_tvalid !== 1'b0 && $isunknown(mac_tx_tdata), cycle);
    check("wan_tx_data",  wan_tx_valid  !== 1'b0 && $isunknown(wan_tx_data),  cycle);
    check("cfg_rdata",    cfg_rvalid    !== 1'b0 && $isunknown(cfg_rdata),    cycle);
  endtask

  // -----------------------------------------------------------
  // Sequence
  // -----------------------------------------------------------

  // Both resets are held together for the specification's minimum length,
  // then every output is sampled in the middle of each following cycle.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    $display("reset_x: %0d output samples over %0d cycles, %0d outputs unknown", checked, CHECK_CYCLES, unknown);
    if (unknown == 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: %0d outputs unknown after reset", unknown);
    end
    $finish;
  end

endmodule
