// =============================================================
// wae_splitter_login.sv    login table and host-target match
// =============================================================

module wae_splitter_login
  import wae_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Register access
  input  logic        write_valid,
  input  logic [4:0]  write_entry,
  input  logic [1:0]  write_word,
  // Reserved bits of each word are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // One entry, for a register read or a generated frame
  input  logic [4:0]  row_entry,
  output logic        row_valid,
  output logic        row_port,
  output logic [23:0] row_host,
  output logic [23:0] row_target,
  output logic [8:0]  row_base,
  output logic [8:0]  row_count,

  // Match of a frame's port, S_ID and D_ID
  input  logic        frame_port,
  input  logic [23:0] frame_sid,
  input  logic [23:0] frame_did,
  output logic        match_hit,
  output logic [4:0]  match_index,
  output logic [8:0]  match_base,
  output logic [8:0]  match_count
);

  // -----------------------------------------------------------
  // Table, one clock gate per word
  // -----------------------------------------------------------

  logic        entry_valid  [LOGINS];
  logic        entry_port   [LOGINS];
  logic [23:0] entry_host   [LOGINS];
  logic [23:0] entry_target [LOGINS];
  logic [8:0]  entry_base   [LOGINS];
  logic [8:0]  entry_count  [LOGINS];

  for (genvar i = 0; i < LOGINS; i++) begin : g_entry
    logic enable_0;
    logic enable_1;
    logic enable_2;
    logic clk_0;
    logic clk_1;
    logic clk_2;

    // The gates also open during reset so that the entries clear
    assign enable_0 = !reset_n | (write_valid & (write_entry == 5'(i)) & (write_word == 2'd0));
    assign enable_1 = !reset_n | (write_valid & (write_entry == 5'(i)) & (write_word == 2'd1));
    assign enable_2 = !reset_n | (write_valid & (write_entry == 5'(i)) & (write_word == 2'd2));

    wae_clock_gate u_gate_0 (
      .clk         (clk),
      .enable      (enable_0),
      .test_enable (scan_en),
      .gated_clk   (clk_0)
    );

    wae_clock_gate u_gate_1 (
      .clk         (clk),
      .enable      (enable_1),
      .test_enable (scan_en),
      .gated_clk   (clk_1)
    );

    wae_clock_gate u_gate_2 (
      .clk         (clk),
      .enable      (enable_2),
      .test_enable (scan_en),
      .gated_clk   (clk_2)
    );

    logic        valid_q;
    logic        port_q;
    logic [23:0] host_q;
    logic [23:0] target_q;
    logic [8:0]  base_q;
    logic [8:0]  count_q;

    always_ff @(posedge clk_0) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        port_q  <= 1'b0;
        host_q  <= '0;
      end else begin
        valid_q <= write_data[31];
        port_q  <= write_data[24];
        host_q  <= write_data[23:0];
      end
    end

    always_ff @(posedge clk_1) begin
      if (!reset_n) begin
        target_q <= '0;
      end else begin
        target_q <= write_data[23:0];
      end
    end

    always_ff @(posedge clk_2) begin
      if (!reset_n) begin
        base_q  <= '0;
        count_q <= '0;
      end else begin
        base_q  <= write_data[8:0];
        count_q <= write_data[24:16];
      end
    end

    assign entry_valid[i]  = valid_q;
    assign entry_port[i]   = port_q;
    assign entry_host[i]   = host_q;
    assign entry_target[i] = target_q;
    assign entry_base[i]   = base_q;
    assign entry_count[i]  = count_q;
  end

  // -----------------------------------------------------------
  // Row read
  // -----------------------------------------------------------

  assign row_valid  = entry_valid[row_entry];
  assign row_port   = entry_port[row_entry];
  assign row_host   = entry_host[row_entry];
  assign row_target = entry_target[row_entry];
  assign row_base   = entry_base[row_entry];
  assign row_count  = entry_count[row_entry];

  // -----------------------------------------------------------
  // Match compare and priority encode
  // -----------------------------------------------------------

  logic [LOGINS-1:0] compare;
  logic [LOGINS-1:0] compare_q;
  logic [4:0]        first;
  logic              hit_q;
  logic [4:0]        index_q;

  for (genvar i = 0; i < LOGINS; i++) begin : g_compare
    assign compare[i] = entry_valid[i] & (entry_port[i] == frame_port) & (entry_host[i] == frame_sid) & (entry_target[i] == frame_did);
  end

  always_comb begin
    first = '0;
    for (int i = LOGINS - 1; i >= 0; i--) begin
      if (compare_q[i]) begin
        first = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_q <= '0;
      hit_q     <= 1'b0;
      index_q   <= '0;
    end else begin
      compare_q <= compare;
      hit_q     <= |compare_q;
      index_q   <= first;
    end
  end

  assign match_hit   = hit_q;
  assign match_index = index_q;
  assign match_base  = entry_base[index_q];
  assign match_count = entry_count[index_q];

endmodule
