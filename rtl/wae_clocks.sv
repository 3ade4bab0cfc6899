// =============================================================
// wae_clocks.sv    cfg_clk divider and reset registers
// =============================================================

module wae_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic core_reset_n,
  output logic cfg_gate_held,
  output logic core_cfg_phase
);

  // None of these registers takes a reset, so core_cfg_phase stays valid
  // through a reset of either domain.

  logic core_reset_q;
  logic cfg_reset_q;
  logic both_in_reset;
  logic both_in_reset_q;
  logic hold_open;
  logic held_q;
  logic cfg_phase;

  // Reset samples
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst_n;
    cfg_reset_q  <= cfg_rst_n;
  end

  assign both_in_reset = !core_reset_q && !cfg_reset_q;

  // Hold-open count
  // The gate is held open only from the second cycle in which both samples
  // are asserted. By then the cfg_clk registers have taken their reset on
  // full cfg_clk cycles, so the first cycle of one core_clk period loads
  // only reset values.
  always_ff @(posedge core_clk) begin
    both_in_reset_q <= both_in_reset;
  end

  assign hold_open = both_in_reset && both_in_reset_q;

  // Divider toggle
  // The toggle runs freely unless both resets are held, so a reset of one
  // domain alone never moves a cfg_clk edge.
  always_ff @(posedge core_clk) begin
    cfg_phase <= hold_open || !cfg_phase;
    held_q    <= hold_open;
  end

  wae_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_phase),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  assign core_reset_n   = core_reset_q;
  assign cfg_gate_held  = held_q;
  assign core_cfg_phase = cfg_phase;

endmodule
