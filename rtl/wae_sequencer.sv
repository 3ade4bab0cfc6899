// =============================================================
// wae_sequencer.sv    volume table and group sequence stamps
// =============================================================

module wae_sequencer
  import wae_pkg::*;
(
  input  logic                  scan_en,
  input  logic                  clk,
  input  logic                  rst_n,

  // Volume lookup
  input  logic                  spl_vol_valid,
  input  logic [8:0]            spl_vol_index,
  output logic                  seq_vol_valid,
  output logic [33:0]           seq_vol_entry,
  output logic                  seq_vol_active,

  // Stamp
  input  logic                  spl_stamp_valid,
  input  logic [GROUP_BITS-1:0] spl_stamp_group,
  input  logic [7:0]            spl_stamp_ctx,
  output logic                  seq_stamp_valid,
  output logic                  seq_stamp_ok,
  output logic [7:0]            seq_stamp_ctx,
  output logic [GROUP_BITS-1:0] seq_stamp_group,
  output logic [63:0]           seq_stamp_number,

  // Acknowledgements and failure
  input  logic                  sts_ack_valid,
  input  logic [GROUP_BITS-1:0] sts_ack_group,
  input  logic                  sts_stop,

  // Configuration bus
  input  logic                  cbus_valid,
  input  logic                  cbus_write,
  input  logic [15:0]           cbus_addr,
  input  logic [31:0]           cbus_wdata,
  output logic                  cbus_ack,
  output logic [31:0]           cbus_rdata
);

  // -----------------------------------------------------------
  // Declarations
  // -----------------------------------------------------------

  logic                  reset_q;

  // Group state
  logic [63:0]           next_q [GROUPS];
  logic [8:0]            count_q [GROUPS];
  logic [1:0]            mode_q [GROUPS];
  logic [GROUPS-1:0]     active;
  logic [GROUPS-1:0]     stamp_hit;
  logic [GROUPS-1:0]     stamp_take;
  logic [GROUPS-1:0]     ack_hit;
  logic [GROUPS-1:0]     next_enable;
  logic [GROUPS-1:0]     next_clk;
  logic                  stamp_ok;
  logic [63:0]           stamp_number;
  logic [63:0]           stamp_next;

  // Stamp result
  logic                  stamp_valid_q;
  logic                  stamp_ok_q;
  logic [7:0]            stamp_ctx_q;
  logic [GROUP_BITS-1:0] stamp_group_q;
  logic [63:0]           stamp_number_q;

  // Software access to the groups
  logic                  group_access;
  logic [GROUPS-1:0]     group_hit;
  logic [1:0]            group_register;
  logic [GROUPS-1:0]     next_commit;
  logic [GROUPS-1:0]     mode_write;
  logic                  mode_allowed;
  logic [31:0]           seq_high_q;
  logic [31:0]           group_rdata;

  // Software access to the volume table
  logic                  volume_access;
  logic                  volume_stage;
  logic [1:0]            volume_high_q;
  logic                  table_pending_q;
  logic                  table_write_q;
  logic                  table_word_q;
  logic [8:0]            table_index_q;
  logic [33:0]           table_wdata_q;
  logic                  table_issue;
  logic                  table_done_q;
  logic [33:0]           table_rdata;

  // Volume macros and lookup
  logic [1:0]            lookup_hit;
  logic [1:0]            table_hit;
  logic [1:0]            vol_enable;
  logic [1:0]            vol_write;
  logic [7:0]            vol_addr [2];
  logic [33:0]           vol_rdata [2];
  logic                  lookup_q;
  logic                  lookup_macro_q;
  logic [33:0]           lookup_entry;
  logic [GROUP_BITS-1:0] lookup_group;
  logic                  lookup_active;
  logic                  vol_valid_q;
  logic [33:0]           vol_entry_q;
  logic                  vol_active_q;

  logic                  cbus_ack_q;
  logic [31:0]           cbus_rdata_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // -----------------------------------------------------------
  // Group decode
  // -----------------------------------------------------------

  assign group_access   = cbus_valid && !cbus_addr[14];
  assign group_register = cbus_addr[3:2];
  assign mode_allowed   = cbus_wdata[1:0] == MODE_SUSPENDED || (cbus_wdata[1:0] == MODE_ACTIVE && !sts_stop);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      active[g]      = mode_q[g] == MODE_ACTIVE;
      stamp_hit[g]   = spl_stamp_valid && spl_stamp_group == GROUP_BITS'(g);
      stamp_take[g]  = stamp_hit[g] && active[g] && !sts_stop;
      ack_hit[g]     = sts_ack_valid && sts_ack_group == GROUP_BITS'(g);
      group_hit[g]   = cbus_addr[11:4] == 8'(g);

      // Next and mode change by software only while the group is not active
      next_commit[g] = group_access && cbus_write && group_hit[g] && group_register == 2'd0 && !active[g];
      mode_write[g]  = group_access && cbus_write && group_hit[g] && group_register == 2'd2 && !active[g] && mode_allowed;
      next_enable[g] = !reset_q || stamp_take[g] || next_commit[g];
    end
  end

  // -----------------------------------------------------------
  // Stamp
  // -----------------------------------------------------------

  // The group select is an AND-OR mux, so a group number outside the
  // table reads zero and is refused. The incremented number goes back to
  // the selected group in the same cycle, so back-to-back stamps of one
  // group need no bypass.
  always_comb begin
    stamp_ok     = 1'b0;
    stamp_number = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stamp_ok     = stamp_ok || stamp_take[g];
      stamp_number = stamp_number | (next_q[g] & {64{stamp_hit[g]}});
    end
  end

  assign stamp_next = stamp_number + 64'd1;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stamp_valid_q <= 1'b0;
      stamp_ok_q    <= 1'b0;
    end else begin
      stamp_valid_q <= spl_stamp_valid;
      stamp_ok_q    <= stamp_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (spl_stamp_valid) begin
      stamp_ctx_q    <= spl_stamp_ctx;
      stamp_group_q  <= spl_stamp_group;
      stamp_number_q <= stamp_number;
    end
  end

  assign seq_stamp_valid  = stamp_valid_q;
  assign seq_stamp_ok     = stamp_ok_q;
  assign seq_stamp_ctx    = stamp_ctx_q;
  assign seq_stamp_group  = stamp_group_q;
  assign seq_stamp_number = stamp_number_q;

  // -----------------------------------------------------------
  // Group state
  // -----------------------------------------------------------

  // The number register of a group is clocked only when it is stamped,
  // written by software or reset.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    logic [63:0] number_q;

    wae_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (next_clk[g])
    );

    always_ff @(posedge next_clk[g]) begin
      if (!reset_q) begin
        number_q <= '0;
      end else if (next_commit[g]) begin
        number_q <= {seq_high_q, cbus_wdata};
      end else begin
        number_q <= stamp_next;
      end
    end

    assign next_q[g] = number_q;

    // A stamp and an acknowledgement in one cycle leave the count as it is
    always_ff @(posedge clk) begin
      if (!reset_q) begin
        count_q[g] <= '0;
      end else if (stamp_take[g] && !ack_hit[g]) begin
        count_q[g] <= count_q[g] + 9'd1;
      end else if (ack_hit[g] && !stamp_take[g]) begin
        count_q[g] <= count_q[g] - 9'd1;
      end
    end

    // The failure wins over software, which wins over the end of a drain
    always_ff @(posedge clk) begin
      if (!reset_q) begin
        mode_q[g] <= MODE_SUSPENDED;
      end else if (sts_stop && mode_q[g] == MODE_ACTIVE) begin
        mode_q[g] <= MODE_DRAINING;
      end else if (mode_write[g]) begin
        mode_q[g] <= cbus_wdata[1:0];
      end else if (sts_stop && mode_q[g] == MODE_DRAINING && count_q[g] == 9'd0) begin
        mode_q[g] <= MODE_SUSPENDED;
      end
    end

  end

  // -----------------------------------------------------------
  // Group registers
  // -----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      seq_high_q <= '0;
    end else if (group_access && cbus_write && group_register == 2'd1) begin
      seq_high_q <= cbus_wdata;
    end
  end

  always_comb begin
    group_rdata = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_hit[g]) begin
        case (group_register)
          2'd0:    group_rdata = group_rdata | next_q[g][31:0];
          2'd1:    group_rdata = group_rdata | next_q[g][63:32];
          2'd2:    group_rdata = group_rdata | {30'd0, mode_q[g]};
          default: group_rdata = group_rdata | {23'd0, count_q[g]};
        endcase
      end
    end
  end

  // -----------------------------------------------------------
  // Volume table access
  // -----------------------------------------------------------

  // The high word is staged here and the low word write commits both.
  // Every other table access waits for a free cycle of its macro.
  assign volume_access = cbus_valid && cbus_addr[14];
  assign volume_stage  = volume_access && cbus_write && cbus_addr[2];

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      volume_high_q <= '0;
    end else if (volume_stage) begin
      volume_high_q <= cbus_wdata[1:0];
    end
  end

  assign table_issue = table_pending_q && !(spl_vol_valid && spl_vol_index[8] == table_index_q[8]);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      table_pending_q <= 1'b0;
      table_done_q    <= 1'b0;
    end else begin
      table_done_q <= table_issue;
      if (volume_access && !volume_stage) begin
        table_pending_q <= 1'b1;
      end else if (table_issue) begin
        table_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (volume_access && !volume_stage) begin
      table_write_q <= cbus_write;
      table_word_q  <= cbus_addr[2];
      table_index_q <= cbus_addr[11:3];
      table_wdata_q <= {volume_high_q, cbus_wdata};
    end
  end

  // -----------------------------------------------------------
  // Volume macros
  // -----------------------------------------------------------

  // A lookup takes its macro first, straight from the splitter's request
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lookup_hit[m] = spl_vol_valid && spl_vol_index[8] == m[0];
      table_hit[m]  = table_issue && table_index_q[8] == m[0];
      vol_enable[m] = lookup_hit[m] || table_hit[m];
      vol_write[m]  = table_hit[m] && table_write_q;
      vol_addr[m]   = lookup_hit[m] ? spl_vol_index[7:0] : table_index_q[7:0];
    end
  end

  wae_sram_256x34 u_vol_ram_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (vol_enable[0]),
    .write       (vol_write[0]),
    .addr        (vol_addr[0]),
    .wdata       (table_wdata_q),
    .rdata       (vol_rdata[0])
  );

  wae_sram_256x34 u_vol_ram_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (vol_enable[1]),
    .write       (vol_write[1]),
    .addr        (vol_addr[1]),
    .wdata       (table_wdata_q),
    .rdata       (vol_rdata[1])
  );

  // -----------------------------------------------------------
  // Lookup answer
  // -----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= spl_vol_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spl_vol_valid) begin
      lookup_macro_q <= spl_vol_index[8];
    end
  end

  assign lookup_entry = vol_rdata[lookup_macro_q];
  assign lookup_group = lookup_entry[32:27];

  always_comb begin
    lookup_active = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      lookup_active = lookup_active || (active[g] && lookup_group == GROUP_BITS'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      vol_valid_q  <= 1'b0;
      vol_active_q <= 1'b0;
    end else begin
      vol_valid_q  <= lookup_q;
      vol_active_q <= lookup_q && lookup_active && !sts_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q) begin
      vol_entry_q <= lookup_entry;
    end
  end

  assign seq_vol_valid  = vol_valid_q;
  assign seq_vol_entry  = vol_entry_q;
  assign seq_vol_active = vol_active_q;

  // -----------------------------------------------------------
  // Configuration bus answer
  // -----------------------------------------------------------

  assign table_rdata = vol_rdata[table_index_q[8]];

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cbus_ack_q   <= 1'b0;
      cbus_rdata_q <= '0;
    end else begin
      cbus_ack_q   <= group_access || volume_stage || table_done_q;
      cbus_rdata_q <= '0;
      if (group_access && !cbus_write) begin
        cbus_rdata_q <= group_rdata;
      end else if (table_done_q && !table_write_q) begin
        cbus_rdata_q <= table_word_q ? {30'd0, table_rdata[33:32]} : table_rdata[31:0];
      end
    end
  end

  assign cbus_ack   = cbus_ack_q;
  assign cbus_rdata = cbus_rdata_q;

endmodule
