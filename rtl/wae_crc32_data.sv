// =============================================================
// wae_crc32_data.sv    CRC-32 term of one data block
// =============================================================

module wae_crc32_data #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // Data bit i enters the reflected register as POLY and is then shifted
  // by the WIDTH-1-i bits behind it, so each output bit is a parity of
  // fixed taps and synthesizes as one balanced tree.
  function automatic logic [WIDTH-1:0] taps(input logic [4:0] position);
    logic [31:0]      column;
    logic [WIDTH-1:0] mask;
    column = POLY;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      mask[i] = column[position];
      column  = {1'b0, column[31:1]} ^ (column[0] ? POLY : 32'h0);
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [WIDTH-1:0] TAPS = taps(5'(j));
    assign crc[j] = ^(data & TAPS);
  end

endmodule
