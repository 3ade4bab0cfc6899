// =============================================================
// wae_scan_shift_tb.sv    shift a known pattern through every chain
// =============================================================

`timescale 1ns/1ps

module wae_scan_shift_tb;

  // Chain lengths and inversions, traced from the netlist under test
  `include "wae_scan_chains.svh"

  localparam int CHAINS       = 16;
  localparam int COMPARE_BITS = 16;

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
  // Clock and inputs
  // -----------------------------------------------------------

  // Shift runs at 100 MHz
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  // Shift mode holds every clock gate open. The resets stay released,
  // since a scan register takes its scan input whatever its reset does.
  initial begin
    core_rst_n    = 1'b1;
    cfg_rst_n     = 1'b1;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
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
  // Patterns
  // -----------------------------------------------------------

  // Each chain shifts a 16-bit maximal-length sequence from a seed of its
  // own. Any 16 bits in a row occur once in it, so a chain that is a
  // register long or short, or joined to another, reads out other bits.
  logic [15:0] pattern [CHAINS];
  bit          shifted [CHAINS][$];

  function automatic logic [15:0] pattern_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // -----------------------------------------------------------
  // Shift and compare
  // -----------------------------------------------------------

  int longest;
  int compared;
  int wrong;
  int chain_wrong [CHAINS];

  // After clock edge n, the last register of a chain holds the bit that
  // entered length - 1 edges before, inverted as the trace counted.
  task automatic compare(int clock_edge);
    for (int k = 0; k < CHAINS; k++) begin
      int first;
      bit expected;
      first = CHAIN_LENGTH[k] - 1;
      if (clock_edge < first || clock_edge >= first + COMPARE_BITS) begin
        continue;
      end
      expected = shifted[k][clock_edge - first] ^ CHAIN_INVERTS[k];
      compared++;
      if (scan_out[k] !== expected) begin
        wrong++;
        chain_wrong[k]++;
        if (chain_wrong[k] <= 4) begin
          $display("scan_shift: FAIL chain %0d bit %0d out of %0d registers reads %b, expected %b",
                   k, clock_edge - first, CHAIN_LENGTH[k], scan_out[k], expected);
        end
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = 16'hace1 ^ (16'(k) * 16'h1111);
      longest = CHAIN_LENGTH[k] > longest ? CHAIN_LENGTH[k] : longest;
    end

    for (int clock_edge = 0; clock_edge <= longest + COMPARE_BITS; clock_edge++) begin
      @(negedge core_clk);
      if (clock_edge > 0) begin
        compare(clock_edge - 1);
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][15];
        shifted[k].push_back(pattern[k][15]);
        pattern[k] = pattern_step(pattern[k]);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %0d of %0d registers: %0d bits wrong", k, CHAIN_LENGTH[k], chain_wrong[k]);
    end
    $display("scan_shift: %0d bits compared over %0d chains, %0d wrong", compared, CHAINS, wrong);
    if (wrong == 0 && compared == CHAINS * COMPARE_BITS) begin
      $display("scan_shift: PASS");
    end else begin
      $error("scan_shift: chains do not shift as traced");
    end
    $finish;
  end

endmodule
