// =============================================================
// wae_sram_256x64.sv    256x64 single-port SRAM wrapper
// =============================================================

module wae_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The kit's abstract macro view charges its clock power on every edge,
  // enabled or not, so the clock runs only in cycles that access the macro.
  // A compiled SRAM's energy on an idle edge is not known here, so the
  // saving that this gate gives is an estimate.
  logic macro_clk;

  wae_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
