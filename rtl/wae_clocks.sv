// =============================================================
// wae_clocks.sv    cfg_clk divider and reset registers
// =============================================================

module wae_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_reset_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic core_reset_n,
  output logic core_cfg_phase
);

  logic core_reset_q;
  logic cfg_reset_q;
  logic both_in_reset;
  logic cfg_phase;

  // Reset samples
  // The cfg reset comes from the control unit's register rather than the port.
  // The port's 900 ps input delay is set against cfg_clk and would leave about
  // 100 ps to a core_clk register.
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst_n;
    cfg_reset_q  <= cfg_reset_n;
  end

  assign both_in_reset = !core_reset_q && !cfg_reset_q;

  // Divider toggle
  // While both domains are in reset the gate is held open, so that cfg_clk
  // keeps clocking its own reset registers. The toggle runs freely otherwise,
  // and a reset of one domain alone never moves a cfg_clk edge.
  always_ff @(posedge core_clk) begin
    if (both_in_reset)
      cfg_phase <= 1'b1;
    else
      cfg_phase <= !cfg_phase;
  end

  wae_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_phase),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  assign core_reset_n   = core_reset_q;
  assign core_cfg_phase = cfg_phase;

endmodule
