// =============================================================
// fakeram_256x128.sv    simulation model of the 256x128 SRAM
// =============================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // An unknown enable, write or address spoils the whole array, as
  // the kit model does, so that such an access cannot pass unseen.
  // A write reads out an unknown word instead of the kit model's old
  // one. The staging ring never takes a bank's output from a write, so
  // a stray write that lands on a read shows up in the data.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ((ce_in !== 1'b1) || (^{we_in, addr_in} === 1'bx)) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
