// =============================================================
// wae_splitter.sv    exchange tracking and frame classification
// =============================================================

module wae_splitter
  import wae_pkg::*;
(
  input  logic                  scan_en,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_enable,
  input  logic [7:0]            cfg_session,
  input  logic [23:0]           cfg_burst,

  // CRC verdict, read at a command's last beat
  input  logic                  ing_bad,

  // Header fields from the ingress
  input  logic                  ing_hdr_valid,
  input  logic                  ing_hdr_last,
  input  logic [7:0]            ing_hdr_rctl,
  input  logic [23:0]           ing_hdr_did,
  input  logic [23:0]           ing_hdr_sid,
  input  logic [7:0]            ing_hdr_type,
  input  logic                  ing_hdr_port,
  input  logic                  ing_ids_valid,
  input  logic                  ing_ids_last,
  input  logic [15:0]           ing_ids_oxid,
  input  logic [15:0]           ing_ids_rxid,
  input  logic [31:0]           ing_ids_param,
  input  logic [13:0]           ing_ids_lun,
  input  logic                  ing_cmd_valid,
  input  logic                  ing_cmd_full,
  input  logic                  ing_cmd_long,
  input  logic                  ing_cmd_write,
  input  logic [31:0]           ing_cmd_dl,

  // Frame classes
  output logic                  spl_cls_valid,
  output logic [1:0]            spl_cls_kind,
  output logic [127:0]          spl_cls_header,

  // Sequencer
  output logic                  spl_vol_valid,
  output logic [8:0]            spl_vol_index,
  input  logic                  seq_vol_valid,
  input  logic [33:0]           seq_vol_entry,
  input  logic                  seq_vol_active,
  output logic                  spl_stamp_valid,
  output logic [GROUP_BITS-1:0] spl_stamp_group,
  output logic [7:0]            spl_stamp_ctx,
  input  logic                  seq_stamp_valid,
  input  logic                  seq_stamp_ok,
  // The stamp answer is matched by its fixed cycle, not by these
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            seq_stamp_ctx,
  input  logic [GROUP_BITS-1:0] seq_stamp_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]           seq_stamp_number,

  // Status handler
  input  logic                  sts_stop,
  input  logic                  sts_walk_hold,
  input  logic                  sts_grant_valid,
  input  logic [7:0]            sts_grant_ctx,
  input  logic [31:0]           sts_grant_offset,
  input  logic [31:0]           sts_grant_length,
  input  logic                  sts_result_valid,
  input  logic [7:0]            sts_result_ctx,
  input  logic [1:0]            sts_result_code,
  output logic                  spl_event_ready,

  // Egress
  input  logic                  egr_cmd_sent,
  input  logic [7:0]            egr_cmd_ctx,
  output logic                  spl_msg_valid,
  output logic [127:0]          spl_msg_data,
  input  logic                  egr_msg_ready,
  output logic                  spl_closed_none,

  // Stamps returned by the failure walk
  output logic                  spl_release_valid,
  output logic [7:0]            spl_release_ctx,

  // Westbound merge
  output logic                  spl_tx_valid,
  output logic [127:0]          spl_tx_data,
  output logic [15:0]           spl_tx_keep,
  output logic                  spl_tx_last,
  output logic                  spl_tx_port,
  input  logic                  mtx_spl_ready,

  // Configuration bus
  input  logic                  cbus_valid,
  input  logic                  cbus_write,
  input  logic [15:0]           cbus_addr,
  input  logic [31:0]           cbus_wdata,
  output logic                  cbus_ack,
  output logic [31:0]           cbus_rdata
);

  // Context states
  localparam logic [1:0] CTX_FREE       = 2'd0;
  localparam logic [1:0] CTX_OPEN       = 2'd1;
  localparam logic [1:0] CTX_CLOSED     = 2'd2;
  localparam logic [1:0] CTX_RESPONDING = 2'd3;

  // Frame kinds in the class pipeline
  localparam logic [1:0] TRIG_OTHER = 2'd0;
  localparam logic [1:0] TRIG_DATA  = 2'd1;
  localparam logic [1:0] TRIG_CMD   = 2'd2;
  localparam logic [1:0] TRIG_ABORT = 2'd3;

  // Framer status codes
  localparam logic [1:0] STATUS_CHECK = 2'd1;
  localparam logic [1:0] STATUS_FULL  = 2'd2;

  // Events, one a cycle
  localparam logic [2:0] EVENT_DONE   = 3'd0;
  localparam logic [2:0] EVENT_RESULT = 3'd1;
  localparam logic [2:0] EVENT_GRANT  = 3'd2;
  localparam logic [2:0] EVENT_ANSWER = 3'd3;
  localparam logic [2:0] EVENT_CANCEL = 3'd4;

  // Failure walk
  localparam logic [1:0] WALK_IDLE   = 2'd0;
  localparam logic [1:0] WALK_ANSWER = 2'd1;
  localparam logic [1:0] WALK_DRAIN  = 2'd2;
  localparam logic [1:0] WALK_CANCEL = 2'd3;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // -----------------------------------------------------------
  // Context state flops
  // -----------------------------------------------------------

  logic [1:0]  ctx_state_q   [CONTEXTS];
  logic        ctx_stamped_q [CONTEXTS];
  logic        ctx_sent_q    [CONTEXTS];
  logic        ctx_first_q   [CONTEXTS];
  logic        ctx_aborted_q [CONTEXTS];

  logic        accept;
  logic [7:0]  accept_ctx;
  logic        stamp_set;
  logic [7:0]  stamp_ctx;
  logic        first_take;
  logic [7:0]  first_index;
  logic        abort_take;
  logic [7:0]  abort_ctx;
  logic        e2_valid_q;
  logic [2:0]  e2_kind_q;
  logic [7:0]  e2_ctx_q;
  logic        e2_write;
  logic [1:0]  e2_next_state;
  logic        e2_clear_sent;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    always_ff @(posedge clk) begin
      if (!reset_q) begin
        ctx_state_q[c]   <= CTX_FREE;
        ctx_stamped_q[c] <= 1'b0;
        ctx_sent_q[c]    <= 1'b0;
        ctx_first_q[c]   <= 1'b0;
        ctx_aborted_q[c] <= 1'b0;
      end else begin
        if (accept & (accept_ctx == 8'(c))) begin
          ctx_state_q[c] <= CTX_OPEN;
        end else if (e2_write & (e2_ctx_q == 8'(c))) begin
          ctx_state_q[c] <= e2_next_state;
        end

        if (accept & (accept_ctx == 8'(c))) begin
          ctx_stamped_q[c] <= 1'b0;
        end else if (stamp_set & (stamp_ctx == 8'(c))) begin
          ctx_stamped_q[c] <= 1'b1;
        end

        if (accept & (accept_ctx == 8'(c))) begin
          ctx_sent_q[c] <= 1'b0;
        end else if (e2_clear_sent & (e2_ctx_q == 8'(c))) begin
          ctx_sent_q[c] <= 1'b0;
        end else if (egr_cmd_sent & (egr_cmd_ctx == 8'(c))) begin
          ctx_sent_q[c] <= 1'b1;
        end

        if (accept & (accept_ctx == 8'(c))) begin
          ctx_first_q[c] <= 1'b1;
        end else if (first_take & (first_index == 8'(c))) begin
          ctx_first_q[c] <= 1'b0;
        end

        if (accept & (accept_ctx == 8'(c))) begin
          ctx_aborted_q[c] <= 1'b0;
        end else if (abort_take & (abort_ctx == 8'(c))) begin
          ctx_aborted_q[c] <= 1'b1;
        end
      end
    end
  end

  // Free list
  logic [255:0] ctx_free;
  logic         free_valid;
  logic [7:0]   free_index;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_free
    assign ctx_free[c] = ctx_state_q[c] == CTX_FREE;
  end

  wae_splitter_lowest u_free (
    .clk     (clk),
    .reset_n (reset_q),
    .flags   (ctx_free),
    .found   (free_valid),
    .index   (free_index)
  );

  // Contexts waiting for their first transfer-ready
  logic [255:0] ctx_first;
  logic         first_found;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_first
    assign ctx_first[c] = ctx_first_q[c];
  end

  wae_splitter_lowest u_first (
    .clk     (clk),
    .reset_n (reset_q),
    .flags   (ctx_first),
    .found   (first_found),
    .index   (first_index)
  );

  // -----------------------------------------------------------
  // Login table
  // -----------------------------------------------------------

  logic        req_valid_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        login_select;
  logic        login_read;
  logic [4:0]  row_entry;
  logic        row_valid;
  logic        row_port;
  logic [8:0]  row_base;
  logic [8:0]  row_count;
  logic        login_hit;
  logic [4:0]  login_index;
  logic [8:0]  login_base;
  logic [8:0]  login_count;
  logic [4:0]  framer_login;
  logic [23:0] framer_host;
  logic [23:0] framer_target;

  assign login_select = req_addr_q[15:9] == 7'h08;

  // A register read takes the row for a cycle and the framer waits
  assign login_read = req_valid_q & !req_write_q & login_select;
  assign row_entry  = login_read ? req_addr_q[8:4] : framer_login;

  wae_splitter_login u_login (
    .clk          (clk),
    .reset_n      (reset_q),
    .scan_en      (scan_en),
    .write_valid  (req_valid_q & req_write_q & login_select),
    .write_entry  (req_addr_q[8:4]),
    .write_word   (req_addr_q[3:2]),
    .write_data   (req_wdata_q),
    .row_entry    (row_entry),
    .row_valid    (row_valid),
    .row_port     (row_port),
    .row_host     (framer_host),
    .row_target   (framer_target),
    .row_base     (row_base),
    .row_count    (row_count),
    .frame_port   (ing_hdr_port),
    .frame_sid    (ing_hdr_sid),
    .frame_did    (ing_hdr_did),
    .match_hit    (login_hit),
    .match_index  (login_index),
    .match_base   (login_base),
    .match_count  (login_count)
  );

  // -----------------------------------------------------------
  // Frame kind and class trigger
  // -----------------------------------------------------------

  // Each frame enters the class pipeline once: at beat 1, or at its last
  // beat for an FCP_CMND or a frame that ends sooner. The records come
  // from successive accepted beats, so no two frames enter in one cycle
  // and the fixed pipeline keeps them in frame order.
  // An FCP_CMND of three beats is too short for FCP_DL and enters as another
  // frame. It must not load the command fields, because its record comes
  // three cycles after that of the command ahead of it, one cycle before
  // that command's decision.
  logic       hdr_cmd_q;
  logic       hdr_data_q;
  logic       hdr_abort_q;
  logic       hdr_read_q;
  logic       head_data;
  logic       head_abort;
  logic       trigger;
  logic [1:0] trigger_kind;
  logic       data_read;

  assign head_data  = (ing_hdr_rctl == 8'h01) & (ing_hdr_type == 8'h08);
  assign head_abort = (ing_hdr_rctl == 8'h81) & (ing_hdr_type == 8'h00);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      hdr_cmd_q   <= 1'b0;
      hdr_data_q  <= 1'b0;
      hdr_abort_q <= 1'b0;
      hdr_read_q  <= 1'b0;
    end else if (ing_hdr_valid) begin
      hdr_cmd_q   <= (ing_hdr_rctl == 8'h06) & (ing_hdr_type == 8'h08);
      hdr_data_q  <= head_data;
      hdr_abort_q <= head_abort;
      hdr_read_q  <= head_data | head_abort;
    end
  end

  always_comb begin
    trigger      = 1'b0;
    trigger_kind = TRIG_OTHER;
    if (ing_hdr_valid & ing_hdr_last) begin
      trigger = 1'b1;
    end else if (ing_ids_valid & (!hdr_cmd_q | ing_ids_last)) begin
      trigger = 1'b1;
      if (hdr_data_q) begin
        trigger_kind = TRIG_DATA;
      end else if (hdr_abort_q & ing_ids_last) begin
        trigger_kind = TRIG_ABORT;
      end
    end else if (ing_cmd_valid & hdr_cmd_q) begin
      trigger = 1'b1;
      if (ing_cmd_long) begin
        trigger_kind = TRIG_CMD;
      end
    end
  end

  // A data frame or an ABTS reads its context in the cycle RX_ID arrives
  assign data_read = ing_ids_valid & hdr_read_q;

  // -----------------------------------------------------------
  // Context RAM
  // -----------------------------------------------------------

  logic        write_pending_q;
  logic [7:0]  write_ctx_q;
  logic [63:0] write_entry_q;
  logic        fetch_valid;
  logic [7:0]  fetch_ctx;
  logic        fetch_issued;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  // The volume index completes the entry layout but is not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] accept_entry;

  // Data reads win, then the command's entry, then the framer
  assign fetch_issued = fetch_valid & !data_read & !write_pending_q;
  assign ram_enable   = data_read | write_pending_q | fetch_valid;
  assign ram_write    = !data_read & write_pending_q;

  always_comb begin
    if (data_read) begin
      ram_addr = ing_ids_rxid[7:0];
    end else if (write_pending_q) begin
      ram_addr = write_ctx_q;
    end else begin
      ram_addr = fetch_ctx;
    end
  end

  wae_sram_256x64 u_ctx_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (ram_enable),
    .write       (ram_write),
    .addr        (ram_addr),
    .wdata       (write_entry_q),
    .rdata       (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_pending_q <= 1'b0;
    end else if (accept) begin
      write_pending_q <= 1'b1;
    end else if (ram_write) begin
      write_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_ctx_q   <= accept_ctx;
      write_entry_q <= accept_entry;
    end
  end

  // -----------------------------------------------------------
  // Stage 1, context RAM and state read
  // -----------------------------------------------------------

  logic        s1_valid_q;
  logic [1:0]  s1_kind_q;
  logic [7:0]  s1_ctx_q;
  logic        s1_low_q;
  logic [15:0] s1_oxid_q;
  logic [31:0] s1_param_q;
  logic        s1_stale_q;
  logic        stale;

  // A context taken now, or whose entry is still waiting for the RAM,
  // would be read here with its previous exchange's entry.
  assign stale = (accept & (accept_ctx == ing_ids_rxid[7:0])) | (write_pending_q & (write_ctx_q == ing_ids_rxid[7:0]));

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= trigger;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      s1_kind_q  <= trigger_kind;
      s1_ctx_q   <= ing_ids_rxid[7:0];
      s1_low_q   <= ing_ids_rxid[15:8] == 8'h00;
      s1_oxid_q  <= ing_ids_oxid;
      s1_param_q <= ing_ids_param;
      s1_stale_q <= stale;
    end
  end

  // Command fields, held until the command's decision
  logic [23:0] cmd_did_q;
  logic [23:0] cmd_sid_q;
  logic [15:0] cmd_oxid_q;
  logic        cmd_port_q;
  logic [31:0] cmd_dl_q;
  logic        cmd_write_q;
  logic        cmd_full_q;

  always_ff @(posedge clk) begin
    if (ing_cmd_valid & hdr_cmd_q & ing_cmd_long) begin
      cmd_did_q   <= ing_hdr_did;
      cmd_sid_q   <= ing_hdr_sid;
      cmd_oxid_q  <= ing_ids_oxid;
      cmd_port_q  <= ing_hdr_port;
      cmd_dl_q    <= ing_cmd_dl;
      cmd_write_q <= ing_cmd_write;
      cmd_full_q  <= ing_cmd_full;
    end
  end

  // -----------------------------------------------------------
  // Stage 2, data match and stamp request
  // -----------------------------------------------------------

  logic        s2_valid_q;
  logic [1:0]  s2_kind_q;
  logic [7:0]  s2_ctx_q;
  logic        s2_low_q;
  logic [15:0] s2_oxid_q;
  logic [31:0] s2_param_q;
  logic        s2_stale_q;
  logic [4:0]  s2_entry_login_q;
  logic [15:0] s2_entry_oxid_q;
  logic [5:0]  s2_entry_group_q;
  logic [1:0]  s2_state_q;
  logic        s2_stamped_q;
  logic        s2_aborted_q;
  logic        s2_closing_q;
  logic        s2_good_q;
  logic        s2_hit_q;
  logic [4:0]  s2_login_q;
  logic        s2_eligible_q;
  logic        s2_write_q;
  logic        cmd_eligible;
  logic        cmd_written;
  logic        cmd_empty;

  // The command's last beat is on the beat stream one cycle after its
  // record, so its CRC verdict is on ing_bad now. So is that of an ABTS,
  // whose last beat is beat 1. A well-formed write with FCP_DL 0 carries
  // no data and passes east as a frame. FCP_DL is trusted only when the
  // frame's length follows L, so a malformed write is refused whatever it
  // reads.
  assign cmd_empty    = cmd_full_q & (cmd_dl_q == 32'h0);
  assign cmd_written  = cmd_write_q & !ing_bad & !cmd_empty;
  assign cmd_eligible = cmd_written & cmd_full_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_kind_q    <= s1_kind_q;
      s2_ctx_q     <= s1_ctx_q;
      s2_low_q     <= s1_low_q;
      s2_oxid_q    <= s1_oxid_q;
      s2_param_q   <= s1_param_q;
      s2_stale_q   <= s1_stale_q;
      s2_state_q   <= ctx_state_q[s1_ctx_q];
      s2_stamped_q <= ctx_stamped_q[s1_ctx_q];
      s2_aborted_q <= ctx_aborted_q[s1_ctx_q];
      s2_closing_q <= e2_write & (e2_ctx_q == s1_ctx_q);
      s2_good_q    <= !ing_bad;
      s2_hit_q      <= login_hit;
      s2_login_q    <= login_index;
      s2_eligible_q <= cmd_eligible;
      s2_write_q    <= cmd_written;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q & ((s1_kind_q == TRIG_DATA) | (s1_kind_q == TRIG_ABORT))) begin
      s2_entry_login_q <= ram_rdata[4:0];
      s2_entry_oxid_q  <= ram_rdata[20:5];
      s2_entry_group_q <= ram_rdata[35:30];
    end
  end

  logic       data_match;
  logic       data_open;
  logic       data_ours;
  logic       data_held;
  logic       data_first;
  logic [1:0] s2_class;

  assign data_match = s2_low_q & !s2_stale_q & s2_hit_q & (s2_entry_login_q == s2_login_q) & (s2_entry_oxid_q == s2_oxid_q);
  assign data_open  = data_match & (s2_state_q == CTX_OPEN);
  assign data_ours  = data_open & !s2_aborted_q;
  assign data_held  = (data_open & s2_aborted_q) | (data_match & ((s2_state_q == CTX_CLOSED) | (s2_state_q == CTX_RESPONDING)));
  assign data_first = data_ours & !s2_stamped_q;

  always_comb begin
    if (data_ours) begin
      s2_class = CLASS_DATA;
    end else if (data_held) begin
      s2_class = CLASS_DROP;
    end else begin
      s2_class = CLASS_RELAY;
    end
  end

  assign stamp_set = s2_valid_q & (s2_kind_q == TRIG_DATA) & data_first;
  assign stamp_ctx = s2_ctx_q;

  // An ABTS stays a relayed frame. One that matches an open context sets
  // its aborted flag, which needs no bypass, because the next frame that
  // reads a context is at least two beats behind and reaches stage 1 only
  // after the write. An event that closes the context in the cycle of the
  // read or of the taking came first, so the ABTS is not taken then.
  assign abort_take = s2_valid_q & (s2_kind_q == TRIG_ABORT) & data_open & s2_good_q
                    & !s2_closing_q & !(e2_write & (e2_ctx_q == s2_ctx_q));
  assign abort_ctx  = s2_ctx_q;

  logic                  stamp_valid_q;
  logic [GROUP_BITS-1:0] stamp_group_q;
  logic [7:0]            stamp_ctx_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stamp_valid_q <= 1'b0;
    end else begin
      stamp_valid_q <= stamp_set;
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_set) begin
      stamp_group_q <= s2_entry_group_q;
      stamp_ctx_q   <= s2_ctx_q;
    end
  end

  assign spl_stamp_valid = stamp_valid_q;
  assign spl_stamp_group = stamp_group_q;
  assign spl_stamp_ctx   = stamp_ctx_q;

  // -----------------------------------------------------------
  // Volume lookup for a command, from beat 1
  // -----------------------------------------------------------

  logic        v1_valid_q;
  logic [13:0] v1_lun_q;
  logic        v2_valid_q;
  logic [13:0] v2_lun_q;
  logic [8:0]  v2_base_q;
  logic [8:0]  v2_count_q;
  logic        v2_hit_q;
  logic [4:0]  v2_login_q;
  logic [9:0]  v2_sum;
  logic        v2_ok;
  logic        vol_valid_q;
  logic [8:0]  vol_index_q;
  logic [4:0]  vol_login_q;
  logic        held_ok_q;
  logic [33:0] held_entry_q;
  logic        held_active_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      v1_valid_q  <= 1'b0;
      v2_valid_q  <= 1'b0;
      vol_valid_q <= 1'b0;
      held_ok_q   <= 1'b0;
    end else begin
      v1_valid_q  <= ing_ids_valid & hdr_cmd_q & !ing_ids_last;
      v2_valid_q  <= v1_valid_q;
      vol_valid_q <= v2_valid_q & v2_ok;
      if (v2_valid_q) begin
        held_ok_q <= 1'b0;
      end else if (seq_vol_valid) begin
        held_ok_q <= 1'b1;
      end
    end
  end

  // The login match of beat 0 is ready one cycle after beat 1 at the latest
  always_ff @(posedge clk) begin
    if (ing_ids_valid) begin
      v1_lun_q <= ing_ids_lun;
    end

    if (v1_valid_q) begin
      v2_lun_q   <= v1_lun_q;
      v2_base_q  <= login_base;
      v2_count_q <= login_count;
      v2_hit_q   <= login_hit;
      v2_login_q <= login_index;
    end
  end

  assign v2_sum = {1'b0, v2_base_q} + {1'b0, v2_lun_q[8:0]};
  assign v2_ok  = v2_hit_q & (v2_lun_q[13:9] == 5'h00) & (v2_lun_q[8:0] < v2_count_q) & !v2_sum[9];

  // Only command frames look up volumes. An answer is held until the
  // command's decision, and the next command's lookup starts after that
  // decision. An answer that meets the start of a newer lookup belongs to
  // a command frame of three beats, which never decides, so the newer
  // lookup wins.
  always_ff @(posedge clk) begin
    if (v2_valid_q) begin
      vol_index_q <= v2_sum[8:0];
      vol_login_q <= v2_login_q;
    end

    if (seq_vol_valid) begin
      held_entry_q  <= seq_vol_entry;
      held_active_q <= seq_vol_active;
    end
  end

  assign spl_vol_valid = vol_valid_q;
  assign spl_vol_index = vol_index_q;

  // -----------------------------------------------------------
  // Stage 3, command eligibility
  // -----------------------------------------------------------

  logic        s3_valid_q;
  logic [1:0]  s3_kind_q;
  logic [1:0]  s3_class_q;
  logic        s3_first_q;
  logic [7:0]  s3_ctx_q;
  logic [5:0]  s3_group_q;
  logic [31:0] s3_param_q;
  logic        s3_eligible_q;
  logic        s3_write_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_kind_q     <= s2_kind_q;
      s3_class_q    <= s2_class;
      s3_first_q    <= data_first;
      s3_ctx_q      <= s2_ctx_q;
      s3_group_q    <= s2_entry_group_q;
      s3_param_q    <= s2_param_q;
      s3_eligible_q <= s2_eligible_q;
      s3_write_q    <= s2_write_q;
    end
  end

  // -----------------------------------------------------------
  // Stage 4, stamp answer and command decision
  // -----------------------------------------------------------

  logic        s4_valid_q;
  logic [1:0]  s4_kind_q;
  logic [1:0]  s4_class_q;
  logic        s4_first_q;
  logic [7:0]  s4_ctx_q;
  logic [5:0]  s4_group_q;
  logic [31:0] s4_param_q;
  logic        s4_accel_q;
  logic        s4_write_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      s4_kind_q   <= s3_kind_q;
      s4_class_q  <= s3_class_q;
      s4_first_q  <= s3_first_q;
      s4_ctx_q    <= s3_ctx_q;
      s4_group_q  <= s3_group_q;
      s4_param_q  <= s3_param_q;
      s4_accel_q  <= s3_eligible_q & cfg_enable;
      s4_write_q  <= s3_write_q & cfg_enable;
    end
  end

  logic refuse_full;
  logic vol_listed;
  logic cmd_matched;
  logic cmd_listed;
  logic cmd_refused;
  logic cmd_inactive;
  logic [23:0] dl_saturated;

  // The volume answer is held from this stage's cycle at the latest
  assign vol_listed = held_ok_q & held_entry_q[33] & (held_entry_q[32:27] < 6'(GROUPS));

  // A write for a listed volume is accelerated or refused, and never leaves
  // east unstamped. One that finds the framer's queue full is dropped
  // without an answer.
  assign cmd_matched  = s4_valid_q & (s4_kind_q == TRIG_CMD) & s4_write_q & vol_listed;
  assign cmd_listed   = cmd_matched & s4_accel_q;
  assign cmd_inactive = sts_stop | !held_active_q;
  assign accept       = cmd_listed & !cmd_inactive & free_valid;
  assign cmd_refused  = cmd_matched & !accept & !refuse_full;
  assign accept_ctx   = free_index;

  // FCP_DL is kept to 24 bits, held at the top above 16 MB
  assign dl_saturated = (cmd_dl_q[31:24] != 8'h00) ? 24'hFFFFFF : cmd_dl_q[23:0];
  assign accept_entry = {3'b000, cmd_port_q, dl_saturated, held_entry_q[32:27], vol_index_q, cmd_oxid_q, vol_login_q};

  // -----------------------------------------------------------
  // Class record
  // -----------------------------------------------------------

  logic         cls_valid_q;
  logic [1:0]   cls_kind_q;
  logic [127:0] cls_header_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cls_valid_q <= 1'b0;
    end else begin
      cls_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid_q) begin
      cls_header_q <= '0;
      if (s4_kind_q == TRIG_DATA) begin
        cls_kind_q                <= s4_class_q;
        cls_header_q[7:0]         <= s4_ctx_q;
        cls_header_q[15:8]        <= cfg_session;
        cls_header_q[21:16]       <= s4_group_q;
        cls_header_q[22]          <= s4_first_q;
        cls_header_q[63:32]       <= s4_param_q;
        if (s4_first_q) begin
          cls_header_q[127:64] <= seq_stamp_number;
          if (!(seq_stamp_valid & seq_stamp_ok)) begin
            cls_kind_q <= CLASS_DROP;
          end
        end
      end else if (accept) begin
        cls_kind_q                <= CLASS_COMMAND;
        cls_header_q[7:0]         <= accept_ctx;
        cls_header_q[15:8]        <= cfg_session;
        cls_header_q[20:16]       <= vol_login_q;
        cls_header_q[21]          <= cmd_port_q;
        cls_header_q[40:32]       <= vol_index_q;
        cls_header_q[90:64]       <= held_entry_q[26:0];
      end else if (cmd_matched) begin
        cls_kind_q <= CLASS_DROP;
      end else begin
        cls_kind_q <= CLASS_RELAY;
      end
    end
  end

  assign spl_cls_valid  = cls_valid_q;
  assign spl_cls_kind   = cls_kind_q;
  assign spl_cls_header = cls_header_q;

  // -----------------------------------------------------------
  // Grants and results from the status handler
  // -----------------------------------------------------------

  logic        event_ready_q;
  logic        grant_push;
  logic        grant_pop;
  logic [71:0] grant_head;
  logic [1:0]  grant_count;
  logic        result_push;
  logic        result_pop;
  logic [9:0]  result_head;
  logic [1:0]  result_count;
  logic [1:0]  grant_next;
  logic [1:0]  result_next;

  assign grant_push  = sts_grant_valid & event_ready_q;
  assign result_push = sts_result_valid & event_ready_q;

  wae_splitter_fifo #(.WIDTH(72)) u_grant_queue (
    .clk       (clk),
    .reset_n   (reset_q),
    .push      (grant_push),
    .push_data ({sts_grant_ctx, sts_grant_offset, sts_grant_length}),
    .pop       (grant_pop),
    .head      (grant_head),
    .count     (grant_count)
  );

  wae_splitter_fifo #(.WIDTH(10)) u_result_queue (
    .clk       (clk),
    .reset_n   (reset_q),
    .push      (result_push),
    .push_data ({sts_result_ctx, sts_result_code}),
    .pop       (result_pop),
    .head      (result_head),
    .count     (result_count)
  );

  assign grant_next  = grant_count + {1'b0, grant_push} - {1'b0, grant_pop};
  assign result_next = result_count + {1'b0, result_push} - {1'b0, result_pop};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      event_ready_q <= 1'b0;
    end else begin
      event_ready_q <= (grant_next != 2'd2) & (result_next != 2'd2);
    end
  end

  assign spl_event_ready = event_ready_q;

  // -----------------------------------------------------------
  // Event select
  // -----------------------------------------------------------

  logic [1:0]  walk_phase_q;
  logic [7:0]  walk_index_q;
  logic        done_valid;
  logic [7:0]  done_ctx;
  logic [2:0]  framer_count;
  logic        msg_valid_q;
  logic [7:0]  msg_ctx_q;
  logic [7:0]  msg_session_q;
  logic        msg_load;
  logic        framer_push;
  logic        e1_valid_q;
  logic [2:0]  e1_kind_q;
  logic [7:0]  e1_ctx_q;
  logic        e1_may_push;
  logic        framer_room;
  logic        msg_room;
  logic        select_done;
  logic        select_result;
  logic        select_grant;
  logic        select_answer;
  logic        select_cancel;
  logic [1:0]  e1_code_q;
  logic [31:0] e1_offset_q;
  logic [31:0] e1_length_q;

  assign e1_may_push   = e1_valid_q & ((e1_kind_q == EVENT_RESULT) | (e1_kind_q == EVENT_GRANT) | (e1_kind_q == EVENT_ANSWER));
  assign framer_room   = (framer_count + {2'b00, e1_may_push} + {2'b00, framer_push}) < 3'd4;
  assign msg_room      = !msg_valid_q & !msg_load & !(e1_valid_q & (e1_kind_q == EVENT_CANCEL));
  assign select_done   = done_valid;
  assign select_result = !select_done & (result_count != 2'd0) & framer_room;
  assign select_grant  = !select_done & !select_result & (grant_count != 2'd0) & framer_room;
  assign select_answer = !select_done & !select_result & !select_grant & (walk_phase_q == WALK_ANSWER) & framer_room;
  assign select_cancel = !select_done & !select_result & !select_grant & (walk_phase_q == WALK_CANCEL) & msg_room;
  assign result_pop    = select_result;
  assign grant_pop     = select_grant;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= select_done | select_result | select_grant | select_answer | select_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (select_done) begin
      e1_kind_q <= EVENT_DONE;
      e1_ctx_q  <= done_ctx;
    end else if (select_result) begin
      e1_kind_q <= EVENT_RESULT;
      e1_ctx_q  <= result_head[9:2];
      e1_code_q <= result_head[1:0];
    end else if (select_grant) begin
      e1_kind_q   <= EVENT_GRANT;
      e1_ctx_q    <= grant_head[71:64];
      e1_offset_q <= grant_head[63:32];
      e1_length_q <= grant_head[31:0];
    end else if (select_answer) begin
      e1_kind_q <= EVENT_ANSWER;
      e1_ctx_q  <= walk_index_q;
    end else if (select_cancel) begin
      e1_kind_q <= EVENT_CANCEL;
      e1_ctx_q  <= walk_index_q;
    end
  end

  // -----------------------------------------------------------
  // Event read of the context state
  // -----------------------------------------------------------

  // The write of the event ahead is bypassed. No event names a context in
  // the cycle it is taken, so the taking needs no bypass. An ABTS taken in
  // the cycle of the read counts as earlier than the event, because it read
  // the context open, so the aborted flag is bypassed too.
  logic [1:0]  e1_state;
  logic        e1_sent;
  logic        e2_aborted_q;
  logic [1:0]  e2_code_q;
  logic [31:0] e2_offset_q;
  logic [31:0] e2_length_q;
  logic [1:0]  e2_state_q;
  logic        e2_sent_q;

  always_comb begin
    e1_state = ctx_state_q[e1_ctx_q];
    e1_sent  = ctx_sent_q[e1_ctx_q];
    if (e2_write & (e2_ctx_q == e1_ctx_q)) begin
      e1_state = e2_next_state;
    end
    if (e2_clear_sent & (e2_ctx_q == e1_ctx_q)) begin
      e1_sent = 1'b0;
    end else if (egr_cmd_sent & (egr_cmd_ctx == e1_ctx_q)) begin
      e1_sent = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      e2_valid_q <= 1'b0;
    end else begin
      e2_valid_q <= e1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid_q) begin
      e2_kind_q    <= e1_kind_q;
      e2_ctx_q     <= e1_ctx_q;
      e2_code_q    <= e1_code_q;
      e2_offset_q  <= e1_offset_q;
      e2_length_q  <= e1_length_q;
      e2_state_q   <= e1_state;
      e2_sent_q    <= e1_sent;
      e2_aborted_q <= ctx_aborted_q[e1_ctx_q] | (abort_take & (abort_ctx == e1_ctx_q));
    end
  end

  // -----------------------------------------------------------
  // Event action
  // -----------------------------------------------------------

  logic       e2_sent;
  logic       framer_xfer;
  logic       framer_error;
  logic       framer_silent;

  assign e2_sent = e2_sent_q | (egr_cmd_sent & (egr_cmd_ctx == e2_ctx_q));

  always_comb begin
    e2_write      = 1'b0;
    e2_next_state = e2_state_q;
    e2_clear_sent = 1'b0;
    framer_push   = 1'b0;
    framer_xfer   = 1'b0;
    framer_error  = 1'b1;
    framer_silent = 1'b0;
    msg_load      = 1'b0;
    if (e2_valid_q) begin
      case (e2_kind_q)
        EVENT_DONE: begin
          if (e2_state_q == CTX_RESPONDING) begin
            e2_write      = 1'b1;
            e2_next_state = e2_sent ? CTX_CLOSED : CTX_FREE;
          end
        end
        EVENT_RESULT: begin
          e2_clear_sent = e2_state_q != CTX_FREE;
          if (e2_state_q == CTX_OPEN) begin
            e2_write      = 1'b1;
            e2_next_state = CTX_RESPONDING;
            framer_push   = 1'b1;
            framer_error  = e2_code_q != RESULT_GOOD;
            framer_silent = e2_aborted_q | (e2_code_q == RESULT_ABORTED);
          end else if (e2_state_q == CTX_CLOSED) begin
            e2_write      = 1'b1;
            e2_next_state = CTX_FREE;
          end
        end
        EVENT_GRANT: begin
          if ((e2_state_q == CTX_OPEN) & !e2_aborted_q) begin
            framer_push = 1'b1;
            framer_xfer = 1'b1;
          end
        end
        EVENT_ANSWER: begin
          if (e2_state_q == CTX_OPEN) begin
            e2_write      = 1'b1;
            e2_next_state = CTX_RESPONDING;
            framer_push   = 1'b1;
            framer_silent = e2_aborted_q;
          end
        end
        default: begin
          msg_load = e2_state_q == CTX_CLOSED;
        end
      endcase
    end
  end

  // State counts for CONTEXTS and the failure walk
  logic [8:0] free_count_q;
  logic [8:0] closed_count_q;
  logic [8:0] responding_count_q;
  logic       e2_change;

  assign e2_change = e2_write & (e2_next_state != e2_state_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      free_count_q       <= 9'd256;
      closed_count_q     <= '0;
      responding_count_q <= '0;
    end else begin
      free_count_q <= free_count_q
                    - {8'h00, accept}
                    + {8'h00, e2_change & (e2_next_state == CTX_FREE)};
      closed_count_q <= closed_count_q
                      + {8'h00, e2_change & (e2_next_state == CTX_CLOSED)}
                      - {8'h00, e2_change & (e2_state_q == CTX_CLOSED)};
      responding_count_q <= responding_count_q
                          + {8'h00, e2_change & (e2_next_state == CTX_RESPONDING)}
                          - {8'h00, e2_change & (e2_state_q == CTX_RESPONDING)};
    end
  end

  // -----------------------------------------------------------
  // Failure walk
  // -----------------------------------------------------------

  // A stamp refused for an open context needs no answer of its own,
  // because its group can leave ACTIVE only through the failure, whose
  // walk answers it. The walk waits while the status handler still holds a
  // status accepted before the failing one, so that every such status
  // reaches the result queue, which goes ahead of the walk's steps.
  logic stop_q;
  logic stop_rise;
  logic walk_due_q;
  logic walk_begin;
  logic closed_none_q;

  assign stop_rise  = sts_stop & !stop_q;
  assign walk_begin = (stop_rise | walk_due_q) & !sts_walk_hold;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stop_q       <= 1'b0;
      walk_due_q   <= 1'b0;
      walk_phase_q <= WALK_IDLE;
      walk_index_q <= '0;
    end else begin
      stop_q     <= sts_stop;
      walk_due_q <= (stop_rise | walk_due_q) & !walk_begin;
      case (walk_phase_q)
        WALK_IDLE: begin
          if (walk_begin) begin
            walk_phase_q <= WALK_ANSWER;
            walk_index_q <= '0;
          end
        end
        WALK_ANSWER: begin
          if (select_answer) begin
            walk_index_q <= walk_index_q + 8'd1;
            if (walk_index_q == 8'hFF) begin
              walk_phase_q <= WALK_DRAIN;
            end
          end
        end
        WALK_DRAIN: begin
          if ((responding_count_q == 9'd0) & !e1_valid_q & !e2_valid_q) begin
            walk_phase_q <= WALK_CANCEL;
          end
        end
        default: begin
          if (select_cancel) begin
            walk_index_q <= walk_index_q + 8'd1;
            if (walk_index_q == 8'hFF) begin
              walk_phase_q <= WALK_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      closed_none_q <= 1'b0;
    end else begin
      closed_none_q <= (closed_count_q == 9'd0) & (walk_phase_q == WALK_IDLE) & !stop_rise & !walk_due_q;
    end
  end

  assign spl_closed_none = closed_none_q;

  // A context that the walk frees returns its stamp through the status
  // handler, which holds the stamped bit. A context freed after its own
  // status has none left, so its release changes nothing.
  logic       release_valid_q;
  logic [7:0] release_ctx_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= e2_change & (e2_kind_q == EVENT_DONE) & (e2_next_state == CTX_FREE) & (walk_phase_q != WALK_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid_q) begin
      release_ctx_q <= e2_ctx_q;
    end
  end

  assign spl_release_valid = release_valid_q;
  assign spl_release_ctx   = release_ctx_q;

  // CANCEL control messages. A request that the egress has not taken is
  // withdrawn when the status frees its context, so that it cannot reach
  // the remote behind the context's next COMMAND.
  logic msg_withdraw;

  assign msg_withdraw = e2_valid_q & (e2_kind_q == EVENT_RESULT) & (e2_state_q == CTX_CLOSED) & (e2_ctx_q == msg_ctx_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      msg_valid_q <= 1'b0;
    end else if (msg_load) begin
      msg_valid_q <= 1'b1;
    end else if (egr_msg_ready | msg_withdraw) begin
      msg_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_load) begin
      msg_ctx_q     <= e2_ctx_q;
      msg_session_q <= cfg_session;
    end
  end

  assign spl_msg_valid = msg_valid_q;
  assign spl_msg_data  = {108'h0, 4'h1, msg_session_q, msg_ctx_q};

  // -----------------------------------------------------------
  // Framer
  // -----------------------------------------------------------

  wae_splitter_framer u_framer (
    .clk           (clk),
    .reset_n       (reset_q),
    .cfg_burst     (cfg_burst),
    .refuse_push   (cmd_refused),
    .refuse_status ((cmd_inactive | !s4_accel_q) ? STATUS_CHECK : STATUS_FULL),
    .refuse_did    (cmd_sid_q),
    .refuse_sid    (cmd_did_q),
    .refuse_oxid   (cmd_oxid_q),
    .refuse_port   (cmd_port_q),
    .refuse_full   (refuse_full),
    .first_found   (first_found),
    .first_index   (first_index),
    .first_take    (first_take),
    .event_push    (framer_push),
    .event_xfer    (framer_xfer),
    .event_error   (framer_error),
    .event_silent  (framer_silent),
    .event_first   (ctx_first[e2_ctx_q]),
    .event_ctx     (e2_ctx_q),
    .event_offset  (e2_offset_q),
    .event_length  (e2_length_q),
    .event_count   (framer_count),
    .fetch_valid   (fetch_valid),
    .fetch_ctx     (fetch_ctx),
    .fetch_issued  (fetch_issued),
    .fetch_login   (ram_rdata[4:0]),
    .fetch_oxid    (ram_rdata[20:5]),
    .fetch_port    (ram_rdata[60]),
    .fetch_dl      (ram_rdata[59:36]),
    .login_entry   (framer_login),
    .login_busy    (login_read),
    .login_host    (framer_host),
    .login_target  (framer_target),
    .done_valid    (done_valid),
    .done_ctx      (done_ctx),
    .tx_valid      (spl_tx_valid),
    .tx_data       (spl_tx_data),
    .tx_keep       (spl_tx_keep),
    .tx_last       (spl_tx_last),
    .tx_port       (spl_tx_port),
    .tx_ready      (mtx_spl_ready)
  );

  // -----------------------------------------------------------
  // ABORTS counter
  // -----------------------------------------------------------

  // Counted a cycle after the take, off the match path
  logic        abort_q;
  logic [15:0] abort_count_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      abort_q       <= 1'b0;
      abort_count_q <= '0;
    end else begin
      abort_q <= abort_take;
      if (abort_q & (abort_count_q != 16'hFFFF)) begin
        abort_count_q <= abort_count_q + 16'd1;
      end
    end
  end

  // -----------------------------------------------------------
  // Configuration bus
  // -----------------------------------------------------------

  logic        ack_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= cbus_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cbus_valid) begin
      req_write_q <= cbus_write;
      req_addr_q  <= cbus_addr;
      req_wdata_q <= cbus_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= req_valid_q;
      rdata_q <= '0;
      if (req_valid_q & !req_write_q) begin
        if (req_addr_q == 16'h1200) begin
          rdata_q <= {7'h00, closed_count_q, 7'h00, free_count_q};
        end else if (req_addr_q == 16'h0210) begin
          rdata_q <= {16'h0000, abort_count_q};
        end else if (login_select) begin
          case (req_addr_q[3:2])
            2'd0:    rdata_q <= {row_valid, 6'h00, row_port, framer_host};
            2'd1:    rdata_q <= {8'h00, framer_target};
            2'd2:    rdata_q <= {7'h00, row_count, 7'h00, row_base};
            default: rdata_q <= '0;
          endcase
        end
      end
    end
  end

  assign cbus_ack   = ack_q;
  assign cbus_rdata = rdata_q;

endmodule
