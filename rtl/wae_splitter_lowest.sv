// =============================================================
// wae_splitter_lowest.sv    lowest set flag of 256, two stages
// =============================================================

module wae_splitter_lowest (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] flags,
  output logic         found,
  output logic [7:0]   index
);

  // -----------------------------------------------------------
  // First flag of each group of 16
  // -----------------------------------------------------------

  logic [15:0] group_any;
  logic [3:0]  group_first [16];
  logic [15:0] group_any_q;
  logic [3:0]  group_first_q [16];

  for (genvar g = 0; g < 16; g++) begin : g_group
    always_comb begin
      group_any[g]   = |flags[16*g+15:16*g];
      group_first[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (flags[16*g+i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_any_q <= '0;
    end else begin
      group_any_q <= group_any;
    end
  end

  always_ff @(posedge clk) begin
    group_first_q <= group_first;
  end

  // -----------------------------------------------------------
  // First group with a flag
  // -----------------------------------------------------------

  logic [3:0] group;
  logic       found_q;
  logic [7:0] index_q;

  always_comb begin
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any_q[g]) begin
        group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      found_q <= 1'b0;
      index_q <= '0;
    end else begin
      found_q <= |group_any_q;
      index_q <= {group, group_first_q[group]};
    end
  end

  assign found = found_q;
  assign index = index_q;

endmodule
