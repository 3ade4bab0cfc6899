// =============================================================
// wae_crc32_advance.sv    CRC-32 register after zero bits
// =============================================================

module wae_crc32_advance #(
  parameter int BITS = 128
) (
  input  logic [31:0] crc_in,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] taps(input logic [4:0] position);
    logic [31:0] column;
    logic [31:0] mask;
    for (int b = 0; b < 32; b++) begin
      column = 32'h1 << b;
      for (int k = 0; k < BITS; k++) begin
        column = {1'b0, column[31:1]} ^ (column[0] ? POLY : 32'h0);
      end
      mask[b] = column[position];
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [31:0] TAPS = taps(5'(j));
    assign crc_out[j] = ^(crc_in & TAPS);
  end

endmodule
