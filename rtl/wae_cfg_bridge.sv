// =============================================================
// wae_cfg_bridge.sv    register access crossing to core_clk
// =============================================================

module wae_cfg_bridge
  import wae_pkg::*;
(
  // cfg_clk side
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        ctl_req_valid,
  input  logic        ctl_req_write,
  input  logic [15:0] ctl_req_addr,
  input  logic [31:0] ctl_req_wdata,
  output logic        brg_done,
  output logic [31:0] brg_rdata,
  output logic        brg_error,
  output logic        brg_core_ready,
  output logic        brg_failure,
  output logic        brg_drained,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        sts_stop,
  input  logic        sts_drained,
  output logic        cfg_enable,
  output logic [7:0]  cfg_session,
  output logic [23:0] cfg_burst,
  output logic        cbus_write,
  output logic [15:0] cbus_addr,
  output logic [31:0] cbus_wdata,
  output logic        cbus_valid_ingress,
  output logic        cbus_valid_splitter,
  output logic        cbus_valid_sequencer,
  output logic        cbus_valid_status,
  input  logic        ing_cbus_ack,
  input  logic [31:0] ing_cbus_rdata,
  input  logic        spl_cbus_ack,
  input  logic [31:0] spl_cbus_rdata,
  input  logic        seq_cbus_ack,
  input  logic [31:0] seq_cbus_rdata,
  input  logic        sts_cbus_ack,
  input  logic [31:0] sts_cbus_rdata
);

  // The two clocks are synchronous (cfg_clk is core_clk gated on every second
  // cycle), so every path between the sides is timed in one core_clk cycle and
  // no synchronizer is used. Each signal that crosses leaves a register.

  localparam logic [23:0] BURST_RESET = 24'h01_0000;

  // Request and acknowledge levels
  logic req_level;
  logic ack_level;
  logic handshake_idle;

  assign handshake_idle = (req_level == ack_level);

  // ===========================================================
  // Core side
  // ===========================================================

  logic        core_reset_q;
  logic        core_busy;
  logic        core_issued;
  logic [3:0]  unit_select;
  logic [31:0] result_rdata;
  logic        result_error;
  logic        failure_core;
  logic        drained_core;

  logic        core_take;
  logic        core_decode;
  logic        unit_ack;
  logic [31:0] unit_rdata;
  logic        core_finish;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset_n;
  end

  // Requests are taken only while both domains run
  assign core_take   = !core_busy && !handshake_idle && cfg_reset_n;
  assign core_decode = core_busy && !core_issued;

  // Address decode
  logic aligned;
  logic hit_control;
  logic hit_session;
  logic hit_burst;
  logic hit_status;
  logic hit_ingress;
  logic hit_login;
  logic hit_contexts;
  logic hit_aborts;
  logic hit_group;
  logic hit_volume;
  logic hit_own;
  logic hit_splitter;
  logic hit_sequencer;
  logic hit_unit;

  assign aligned       = (cbus_addr[1:0] == 2'b00);
  assign hit_control   = (cbus_addr == 16'h0100);
  assign hit_session   = (cbus_addr == 16'h0104);
  assign hit_burst     = (cbus_addr == 16'h0108);
  assign hit_status    = aligned && (cbus_addr[15:4] == 12'h020);
  assign hit_ingress   = aligned && (cbus_addr[15:3] == 13'h0060);
  assign hit_login     = aligned && (cbus_addr[15:9] == 7'h08) && (cbus_addr[3:2] != 2'd3);
  assign hit_contexts  = (cbus_addr == 16'h1200);
  assign hit_aborts    = (cbus_addr == 16'h0210);
  assign hit_group     = aligned && (cbus_addr[15:12] == 4'h2) && (cbus_addr[11:4] < 8'(GROUPS));
  assign hit_volume    = aligned && (cbus_addr[15:12] == 4'h4);
  assign hit_own       = hit_control || hit_session || hit_burst;
  assign hit_splitter  = hit_login || hit_contexts || hit_aborts;
  assign hit_sequencer = hit_group || hit_volume;
  assign hit_unit      = hit_ingress || hit_splitter || hit_sequencer || hit_status;

  // Answer of the addressed unit
  assign unit_ack = (unit_select[0] && ing_cbus_ack)
                    || (unit_select[1] && spl_cbus_ack)
                    || (unit_select[2] && seq_cbus_ack)
                    || (unit_select[3] && sts_cbus_ack);

  always_comb begin
    case (unit_select)
      4'b0001: unit_rdata = ing_cbus_rdata;
      4'b0010: unit_rdata = spl_cbus_rdata;
      4'b0100: unit_rdata = seq_cbus_rdata;
      default: unit_rdata = sts_cbus_rdata;
    endcase
  end

  assign core_finish = (core_decode && !hit_unit) || (core_busy && core_issued && unit_ack);

  // Access sequence
  always_ff @(posedge core_clk) begin
    if (!core_reset_q) begin
      core_busy            <= 1'b0;
      core_issued          <= 1'b0;
      cbus_valid_ingress   <= 1'b0;
      cbus_valid_splitter  <= 1'b0;
      cbus_valid_sequencer <= 1'b0;
      cbus_valid_status    <= 1'b0;
    end else begin
      cbus_valid_ingress   <= 1'b0;
      cbus_valid_splitter  <= 1'b0;
      cbus_valid_sequencer <= 1'b0;
      cbus_valid_status    <= 1'b0;

      if (core_take) begin
        core_busy <= 1'b1;
      end else if (core_decode && hit_unit) begin
        core_issued          <= 1'b1;
        cbus_valid_ingress   <= hit_ingress;
        cbus_valid_splitter  <= hit_splitter;
        cbus_valid_sequencer <= hit_sequencer;
        cbus_valid_status    <= hit_status;
      end else if (core_finish) begin
        core_busy   <= 1'b0;
        core_issued <= 1'b0;
      end
    end
  end

  // Bus fields, held from the take to the next take
  always_ff @(posedge core_clk) begin
    if (core_take) begin
      cbus_write <= ctl_req_write;
      cbus_addr  <= ctl_req_addr;
      cbus_wdata <= ctl_req_wdata;
    end
    if (core_decode)
      unit_select <= {hit_status, hit_sequencer, hit_splitter, hit_ingress};
  end

  // Result, left without reset so that a core reset after the answer keeps it
  always_ff @(posedge core_clk) begin
    if (core_finish) begin
      if (core_issued) begin
        result_rdata <= unit_rdata;
        result_error <= 1'b0;
      end else begin
        result_error <= !hit_own;
        if (hit_control)
          result_rdata <= {31'b0, cfg_enable};
        else if (hit_session)
          result_rdata <= {24'b0, cfg_session};
        else if (hit_burst)
          result_rdata <= {8'b0, cfg_burst};
        else
          result_rdata <= '0;
      end
    end
  end

  // Acknowledge level
  // A core reset leaves it as it is, so a request in flight is carried out
  // once the reset ends. While the cfg domain is in reset it follows the
  // request, so the cfg side's return to its reset level is not taken as a
  // request.
  always_ff @(posedge core_clk) begin
    if (core_reset_q && core_finish)
      ack_level <= req_level;
    else if (!cfg_reset_n && !core_busy)
      ack_level <= req_level;
  end

  // Bridge registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_q) begin
      cfg_enable  <= 1'b0;
      cfg_session <= '0;
      cfg_burst   <= BURST_RESET;
    end else if (core_decode && cbus_write) begin
      if (hit_control)
        cfg_enable <= cbus_wdata[0];
      if (hit_session)
        cfg_session <= cbus_wdata[7:0];
      if (hit_burst)
        cfg_burst <= cbus_wdata[23:0];
    end
  end

  // Failure and drained levels
  always_ff @(posedge core_clk) begin
    if (!core_reset_q) begin
      failure_core <= 1'b0;
      drained_core <= 1'b0;
    end else begin
      failure_core <= sts_stop;
      drained_core <= sts_drained;
    end
  end

  // ===========================================================
  // cfg side
  // ===========================================================

  logic waiting;
  logic done_q;
  logic core_ready_q;
  logic failure_q;
  logic drained_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      req_level    <= 1'b0;
      waiting      <= 1'b0;
      done_q       <= 1'b0;
      core_ready_q <= 1'b0;
      failure_q    <= 1'b0;
      drained_q    <= 1'b0;
    end else begin
      done_q    <= waiting && handshake_idle;
      failure_q <= failure_core;
      drained_q <= drained_core;

      if (ctl_req_valid) begin
        req_level <= !req_level;
        waiting   <= 1'b1;
      end else if (handshake_idle) begin
        waiting <= 1'b0;
      end

      // A new request waits until the core side has closed the last one,
      // including one that it was still serving when the cfg domain reset
      core_ready_q <= core_reset_q && !core_busy && handshake_idle
                      && !waiting && !ctl_req_valid;
    end
  end

  assign brg_done       = done_q;
  assign brg_rdata      = result_rdata;
  assign brg_error      = result_error;
  assign brg_core_ready = core_ready_q;
  assign brg_failure    = failure_q;
  assign brg_drained    = drained_q;

endmodule
