// =============================================================
// wae_probes.sv    clock and reset assertions inside the design
// =============================================================

`timescale 1ns/1ps

module wae_probes
  import wae_bench::*;
#(
  parameter int CFG_RESETS = 1
) (
  input logic                  core_clk,
  input logic                  cfg_clk,
  input logic                  core_cfg_phase,
  input logic [CFG_RESETS-1:0] cfg_resets_n,
  input logic                  request,
  input logic                  request_reset_n,
  input logic                  take,
  input logic                  finish,
  input logic                  take_reset_n,
  input logic                  engine_stop,
  input logic                  engine_stop_seen,
  input logic                  closed_none,
  input logic                  egress_drained
);

  realtime core_rise;
  realtime core_rise_before;
  realtime cfg_rise;
  realtime cfg_rise_before;

  logic                  phase_before;
  logic [CFG_RESETS-1:0] resets_before;
  logic [CFG_RESETS-1:0] resets_last_edge;
  logic                  request_before;
  logic                  request_reset_before;
  logic                  take_before;
  logic                  finish_before;
  logic                  take_reset_before;
  bit                    rose;
  bit                    rose_before;
  bit                    requested;
  bit                    taken;
  bit                    retake;
  bit                    cfg_armed;
  bit                    bridge_armed;
  bit                    drained;
  bit                    drained_before;
  logic                  stop_before;
  int                    cycle;

  initial begin
    probes_bound     = 1'b1;
    core_rise        = -100.0;
    core_rise_before = -100.0;
    cfg_rise         = -200.0;
    cfg_rise_before  = -200.0;
    rose_before      = 1'b0;
    requested        = 1'b0;
    taken            = 1'b0;
    retake           = 1'b0;
    cfg_armed        = 1'b0;
    bridge_armed     = 1'b0;
    drained_before   = 1'b0;
    stop_before      = 1'b0;
    cycle            = 0;
  end

  string edge_text[2] = '{"did not raise", "raised"};

  function automatic void report(string text);
    probe_reports.push_back($sformatf("probe at %0.1f ns: %s", $realtime, text));
  endfunction

  // Edge times
  always @(posedge core_clk) begin
    core_rise_before = core_rise;
    core_rise        = $realtime;
  end

  always @(posedge cfg_clk)
    if (cfg_clk === 1'b1) begin
      cfg_rise_before = cfg_rise;
      cfg_rise        = $realtime;
    end

  // Every check looks back at the core_clk edge just passed, with the
  // values that the registers saw before it, sampled in mid-cycle. The
  // reset and bridge checks start once the first resets have acted on a
  // random start state, the reset check at the first cfg_clk edge that
  // resets the cfg_clk registers.
  always @(negedge core_clk) begin
    cycle++;
    rose = (cfg_rise == core_rise);
    if (cycle > 1 && request_reset_before === 1'b0 && take_reset_before === 1'b0)
      bridge_armed = 1'b1;

    // Phase output against the divider's gate
    if (cycle > 1 && !$isunknown(phase_before) && cfg_clk === 1'b0) begin
      if (rose && rose_before && phase_before !== 1'b1)
        report("core_cfg_phase low in a cycle while the divider's gate is held open");
      else if (phase_before !== rose)
        report($sformatf("core_cfg_phase was %b in the cycle before a core_clk edge that %s cfg_clk",
                         phase_before, edge_text[rose]));
    end

    // A 1 ns cfg_clk cycle is safe only while every cfg_clk register takes its
    // reset, and took it at the edge before too, so that the reset itself
    // reached the registers on a 2 ns cycle
    if (cfg_armed && rose && cfg_rise_before == core_rise_before &&
        ((|resets_before) === 1'b1 || (|resets_last_edge) === 1'b1))
      report($sformatf("cfg_clk rising edges 1 ns apart while a cfg_clk register is out of reset (resets %b, at the edge before %b)",
                       resets_before, resets_last_edge));
    if (rose) begin
      if (resets_before === '0)
        cfg_armed = 1'b1;
      resets_last_edge = resets_before;
    end

    // Each access that the core side takes must have its own request. The
    // core side may take it again only after a core reset cut it before its
    // acknowledge, and a cfg reset drops a request that is not yet taken.
    if (bridge_armed) begin
      if (take_reset_before === 1'b0 && taken)
        retake = 1'b1;
      if (take_before === 1'b1 && take_reset_before === 1'b1) begin
        if (!requested && !(taken && retake))
          report("the bridge's core side took an access that the cfg side did not request (repeated or invented)");
        requested = 1'b0;
        taken     = 1'b1;
        retake    = 1'b0;
      end
      else if (finish_before === 1'b1 && take_reset_before === 1'b1) begin
        taken  = 1'b0;
        retake = 1'b0;
      end
      if (rose && request_reset_before === 1'b0)
        requested = 1'b0;
      if (rose && request_before === 1'b1 && request_reset_before === 1'b1)
        requested = 1'b1;
    end

    rose_before          = rose;
    phase_before         = core_cfg_phase;
    resets_before        = cfg_resets_n;
    request_before       = request;
    request_reset_before = request_reset_n;
    take_before          = take;
    finish_before        = finish;
    take_reset_before    = take_reset_n;
  end

  // Drained after the edge just passed: the terms of a resume that the next
  // cycle would take, with ENGINE.stop still set
  always @(negedge core_clk) begin
    drained = engine_stop === 1'b1 && engine_stop_seen === 1'b1 && closed_none === 1'b1 && egress_drained === 1'b1;
    if (drained && !drained_before)
      probe_drained_at = core_rise;
    drained_before = drained;
  end

  // Edge that loaded ENGINE.stop
  always @(negedge core_clk) begin
    if (engine_stop === 1'b1 && stop_before !== 1'b1)
      probe_stop_at = core_rise;
    stop_before = engine_stop;
  end

endmodule

// Only the bench script compiles this file. The bench that sign-off runs
// must not reach inside the design, and a netlist has none of these names.
// The control unit's reset register resets every cfg_clk register, those of
// the bridge's cfg side included.
bind wae_tb wae_probes #(
  .CFG_RESETS (1)
) u_probes (
  .core_clk         (core_clk),
  .cfg_clk          (dut.cfg_clk),
  .core_cfg_phase   (core_cfg_phase),
  .cfg_resets_n     ({dut.u_control.reset_q}),
  .request          (dut.u_cfg_bridge.ctl_req_valid),
  .request_reset_n  (dut.u_cfg_bridge.cfg_reset_n),
  .take             (dut.u_cfg_bridge.core_take),
  .finish           (dut.u_cfg_bridge.core_finish),
  .take_reset_n     (dut.u_cfg_bridge.core_reset_q),
  .engine_stop      (dut.u_status.stop_q),
  .engine_stop_seen (dut.u_status.stop_seen_q),
  .closed_none      (dut.u_status.spl_closed_none),
  .egress_drained   (dut.u_status.egr_drained)
);
