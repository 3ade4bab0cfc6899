// =============================================================
// wae_status.sv    WAN receive, acknowledgement match and stop
// =============================================================

module wae_status
  import wae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            cfg_session,

  // WAN receive
  input  logic                  wan_rx_valid,
  output logic                  wan_rx_ready,
  input  logic [127:0]          wan_rx_data,
  input  logic                  wan_rx_sop,
  input  logic                  wan_rx_eop,
  input  logic [3:0]            wan_rx_bytes,
  input  logic [1:0]            wan_rx_kind,

  // Commands sent and writes stamped
  input  logic                  egr_cmd_sent,
  input  logic [7:0]            egr_cmd_ctx,
  input  logic                  seq_stamp_valid,
  input  logic                  seq_stamp_ok,
  input  logic [7:0]            seq_stamp_ctx,
  input  logic [GROUP_BITS-1:0] seq_stamp_group,
  input  logic [63:0]           seq_stamp_number,

  // Sequencer and engine state
  output logic                  sts_ack_valid,
  output logic [GROUP_BITS-1:0] sts_ack_group,
  output logic                  sts_stop,
  output logic                  sts_walk_hold,
  output logic                  sts_drained,
  input  logic                  spl_closed_none,
  input  logic                  egr_drained,

  // Stamps returned by the failure walk
  input  logic                  spl_release_valid,
  input  logic [7:0]            spl_release_ctx,

  // Events to the splitter
  output logic                  sts_grant_valid,
  output logic [7:0]            sts_grant_ctx,
  output logic [31:0]           sts_grant_offset,
  output logic [31:0]           sts_grant_length,
  output logic                  sts_result_valid,
  output logic [7:0]            sts_result_ctx,
  output logic [1:0]            sts_result_code,
  input  logic                  spl_event_ready,

  // Relayed frames to the westbound merge
  output logic                  sts_tx_valid,
  output logic [127:0]          sts_tx_data,
  output logic [15:0]           sts_tx_keep,
  output logic                  sts_tx_last,
  output logic                  sts_tx_port,
  input  logic                  mtx_sts_ready,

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

  // Beat layout: {kind, bytes, eop, sop, data}
  localparam int BEAT = 136;
  localparam int SOP  = 128;
  localparam int EOP  = 129;

  // Event layout: {grant, result, code, ctx, length, offset}
  localparam int EVENT = 76;

  logic                  reset_q;

  // Port register and skid
  logic                  ready_q;
  logic                  port_valid_q;
  logic [BEAT-1:0]       port_beat_q;
  logic [1:0]            skid_count_q;
  logic [1:0]            skid_count_next;
  logic [BEAT-1:0]       skid0_q;
  logic [BEAT-1:0]       skid1_q;
  logic                  skid_empty;
  logic                  skid_pop;
  logic                  skid_push;
  logic                  frame_open_q;
  logic                  frame_open_next;

  // Early decode at the port register
  logic [7:0]            port_ctx;
  logic                  port_status;
  logic                  skid0_same;
  logic                  skid1_same;
  logic                  early_live;
  logic                  early_fail;

  // Decode of the head beat
  logic                  head_valid;
  logic [BEAT-1:0]       head_beat;
  logic [127:0]          head_data;
  logic                  head_sop;
  logic                  head_eop;
  logic [3:0]            head_bytes;
  logic [1:0]            head_kind;
  logic [7:0]            head_ctx;
  logic                  head_expect;
  logic                  open_q;
  logic [1:0]            open_kind_q;
  logic                  frame_port_q;
  logic [1:0]            kind;
  logic                  in_message;
  logic                  frame_beat;
  logic                  event_beat;
  logic                  stray;
  logic                  live_status;
  logic                  live_grant;
  logic                  unknown;
  logic                  consume;
  logic                  issue;
  logic                  status_pop;

  // Context state
  logic [255:0]          expect_q;
  logic [255:0]          stamped_q;
  logic                  stamp_write;
  logic                  release_valid_q;
  logic [7:0]            release_ctx_q;
  logic [1:0]            release_count_q;
  logic [1:0]            release_count_next;
  logic                  release_push;
  logic                  release_pop;
  logic [7:0]            release0_ctx_q;
  logic [7:0]            release1_ctx_q;
  logic                  release_read;
  logic [7:0]            release_read_ctx;

  // Scoreboard and stamp buffer
  logic [30:0]           stamp_data;
  logic                  read_now;
  logic [7:0]            read_ctx;
  logic                  read_hit_q;
  logic [30:0]           read_hit_data_q;
  logic                  write_now;
  logic [1:0]            buffer_count_q;
  logic [1:0]            buffer_count_next;
  logic                  buffer_push;
  logic                  buffer_pop;
  logic [7:0]            buffer0_ctx_q;
  logic [30:0]           buffer0_data_q;
  logic [7:0]            buffer1_ctx_q;
  logic [30:0]           buffer1_data_q;
  logic                  sb_enable;
  logic [7:0]            sb_addr;
  logic [31:0]           sb_wdata;
  logic [31:0]           sb_rdata;

  // Check stage
  logic                  check_valid_q;
  logic                  check_live_q;
  logic                  check_direct_q;
  logic                  check_stamped_q;
  logic [7:0]            check_ctx_q;
  logic [1:0]            check_code_q;
  logic [30:0]           check_fields_q;
  logic [GROUP_BITS-1:0] read_group;
  logic                  read_equal;
  logic                  check_equal;
  logic                  check_late;
  logic [GROUP_BITS-1:0] check_group;
  logic                  early_mismatch;

  // Checks held for the head decode
  logic [1:0]            held_count_q;
  logic                  held_push;
  logic                  held_pop;
  logic [7:0]            held0_ctx_q;
  logic                  held0_equal_q;
  logic                  held0_live_q;
  logic [GROUP_BITS-1:0] held0_group_q;
  logic [GROUP_BITS-1:0] held0_group_now;
  logic [7:0]            held1_ctx_q;
  logic                  held1_equal_q;
  logic                  held1_live_q;
  logic [GROUP_BITS-1:0] held1_group_q;
  logic [GROUP_BITS-1:0] held1_group_now;

  // Match stage
  logic                  match_valid_q;
  logic                  match_status_q;
  logic                  match_release_q;
  logic                  match_direct_q;
  logic                  match_equal_q;
  logic                  match_live_q;
  logic [GROUP_BITS-1:0] match_group_q;
  logic [7:0]            match_ctx_q;
  logic [1:0]            match_code_q;
  logic [63:0]           match_wide_q;
  logic                  match_taken;
  logic                  match_return;
  logic                  stamp_late;
  logic                  match_stamped;
  logic                  match_equal;
  logic [GROUP_BITS-1:0] match_read_group;
  logic                  mismatch;
  logic                  late_fail;
  logic [EVENT-1:0]      match_event;

  // Event queue
  logic [1:0]            event_count_q;
  logic [EVENT-1:0]      event0_q;
  logic [EVENT-1:0]      event1_q;
  logic                  event_pop;
  logic                  event_room;
  logic [1:0]            event_count_next;

  // Relay register
  logic                  tx_valid_q;
  logic [127:0]          tx_data_q;
  logic [15:0]           tx_keep_q;
  logic                  tx_last_q;
  logic                  tx_port_q;
  logic                  tx_free;

  // Stop, counters and registers
  logic                  stop_q;
  logic                  stop_seen_q;
  logic                  stop_set;
  logic                  stop_load;
  logic                  resume;
  logic [1:0]            ahead_beats_q;
  logic [1:0]            ahead_events_q;
  logic                  ahead_beats_end;
  logic                  stray_q;
  logic                  mismatch_q;
  logic                  unknown_q;
  logic [15:0]           stray_count_q;
  logic [15:0]           mismatch_count_q;
  logic [15:0]           unknown_count_q;
  logic                  ack_valid_q;
  logic [GROUP_BITS-1:0] ack_group_q;
  logic                  cbus_ack_q;
  logic [31:0]           cbus_rdata_q;
  logic                  register_hit;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // -----------------------------------------------------------
  // Port register and two-entry skid
  // -----------------------------------------------------------

  // The ready register counts a beat that may arrive this cycle as already
  // held, so the skid term needs no look at wan_rx_valid. It also looks at
  // rst_n itself, so that it is low from the first cycle of the unit's
  // reset. Between messages it falls while a stamp or a walk release waits
  // for the scoreboard, so that a status read never meets a full stamp
  // buffer or release queue. Inside a FRAME, whose beats make no read, it
  // stays up for them, so that a relayed frame reaches mac_tx without gaps.
  // That term must see the beat taken in this cycle.
  assign skid_empty      = skid_count_q == 2'd0;
  assign skid_pop        = consume && !skid_empty;
  assign skid_push       = port_valid_q && !(consume && skid_empty);
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_comb begin
    frame_open_next = frame_open_q;
    if (wan_rx_valid && ready_q) begin
      if (wan_rx_eop) begin
        frame_open_next = 1'b0;
      end else if (wan_rx_sop) begin
        frame_open_next = wan_rx_kind == RX_KIND_FRAME;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_q      <= 1'b0;
      port_valid_q <= 1'b0;
      skid_count_q <= 2'd0;
      frame_open_q <= 1'b0;
    end else begin
      ready_q      <= rst_n && ({1'b0, skid_count_next} + {2'b00, ready_q}) <= 3'd1
                      && (frame_open_next || (buffer_count_next == 2'd0 && release_count_next == 2'd0));
      port_valid_q <= wan_rx_valid && ready_q;
      skid_count_q <= skid_count_next;
      frame_open_q <= frame_open_next;
    end
  end

  // Taken every cycle, so that the port's inputs reach these registers with
  // no clock gate on the way. port_valid_q qualifies every use.
  always_ff @(posedge clk) begin
    port_beat_q <= {wan_rx_kind, wan_rx_bytes, wan_rx_eop, wan_rx_sop, wan_rx_data};
  end

  always_ff @(posedge clk) begin
    if (skid_push && (skid_count_q == 2'd0 || (skid_count_q == 2'd1 && skid_pop))) begin
      skid0_q <= port_beat_q;
    end else if (skid_pop && skid_count_q == 2'd2) begin
      skid0_q <= skid1_q;
    end

    if (skid_push && ((skid_count_q == 2'd1 && !skid_pop) || (skid_count_q == 2'd2 && skid_pop))) begin
      skid1_q <= port_beat_q;
    end
  end

  assign wan_rx_ready = ready_q;

  // -----------------------------------------------------------
  // Early decode at the port register
  // -----------------------------------------------------------

  // Every beat spends exactly one cycle in the port register, so a status is
  // judged there whatever waits ahead of it in the skid. A status of the
  // same session and context still in the skid takes the context first, and
  // the head decode will then find this one stray.
  assign port_ctx    = port_beat_q[7:0];
  assign port_status = port_valid_q && port_beat_q[SOP] && port_beat_q[135:134] == RX_KIND_STATUS;

  assign skid0_same  = skid_count_q != 2'd0 && skid0_q[SOP] && skid0_q[135:134] == RX_KIND_STATUS
                       && skid0_q[15:0] == port_beat_q[15:0];
  assign skid1_same  = skid_count_q == 2'd2 && skid1_q[SOP] && skid1_q[135:134] == RX_KIND_STATUS
                       && skid1_q[15:0] == port_beat_q[15:0];

  assign early_live  = port_status && port_beat_q[15:8] == cfg_session && expect_q[port_ctx] && !skid0_same
                       && !skid1_same;
  assign early_fail  = early_live && port_beat_q[23:22] == STATUS_FAILED;

  // -----------------------------------------------------------
  // Head decode
  // -----------------------------------------------------------

  assign head_valid = !skid_empty || port_valid_q;
  assign head_beat  = skid_empty ? port_beat_q : skid0_q;
  assign head_data  = head_beat[127:0];
  assign head_sop   = head_beat[SOP];
  assign head_eop   = head_beat[EOP];
  assign head_bytes = head_beat[133:130];
  assign head_kind  = head_beat[135:134];
  assign head_ctx   = head_data[7:0];

  // Both candidate heads look up their expect bit in parallel, so the
  // 256:1 mux is indexed straight from registers.
  assign head_expect = skid_empty ? expect_q[port_beat_q[7:0]] : expect_q[skid0_q[7:0]];

  // Beats before the first sop after reset are dropped
  assign kind        = head_sop ? head_kind : open_kind_q;
  assign in_message  = head_valid && (head_sop || open_q);
  assign frame_beat  = in_message && kind == RX_KIND_FRAME;
  assign event_beat  = in_message && head_sop && (kind == RX_KIND_GRANT || kind == RX_KIND_STATUS);
  assign stray       = event_beat && !(head_data[15:8] == cfg_session && head_expect);
  assign live_status = event_beat && !stray && kind == RX_KIND_STATUS;
  assign live_grant  = event_beat && !stray && kind == RX_KIND_GRANT;
  assign unknown     = in_message && head_sop && kind == 2'd3;

  assign stamp_write = seq_stamp_valid && seq_stamp_ok;

  // A grant or status waits for room even when it turns out stray, so that
  // the expect lookup stays off the skid and ready paths. It also waits
  // while a walk release takes the match stage.
  always_comb begin
    consume = head_valid;
    if (frame_beat) begin
      consume = tx_free;
    end else if (event_beat) begin
      consume = event_room && !release_read;
    end
  end

  assign issue      = consume && (live_status || live_grant);
  assign status_pop = consume && event_beat && kind == RX_KIND_STATUS && !skid_empty;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      open_q       <= 1'b0;
      open_kind_q  <= RX_KIND_FRAME;
      frame_port_q <= 1'b0;
    end else if (consume) begin
      if (head_sop) begin
        open_q       <= !head_eop;
        open_kind_q  <= head_kind;
        frame_port_q <= head_bytes[0];
      end else if (head_eop) begin
        open_q <= 1'b0;
      end
    end
  end

  // -----------------------------------------------------------
  // Context state
  // -----------------------------------------------------------

  // A command sent wins over a status clear in the same cycle. A stamp that
  // meets the status of its context is returned by that status.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      expect_q  <= '0;
      stamped_q <= '0;
    end else begin
      for (int c = 0; c < 256; c++) begin
        if (egr_cmd_sent && egr_cmd_ctx == c[7:0]) begin
          expect_q[c] <= 1'b1;
        end else if (live_status && consume && head_ctx == c[7:0]) begin
          expect_q[c] <= 1'b0;
        end

        if (match_return && match_ctx_q == c[7:0]) begin
          stamped_q[c] <= 1'b0;
        end else if (stamp_write && seq_stamp_ctx == c[7:0]) begin
          stamped_q[c] <= 1'b1;
        end
      end
    end
  end

  // -----------------------------------------------------------
  // Scoreboard
  // -----------------------------------------------------------

  // Walk releases, registered at the port
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= spl_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spl_release_valid) begin
      release_ctx_q <= spl_release_ctx;
    end
  end

  // A release reads in a cycle without a status read and waits in a
  // two-entry queue otherwise. It also gives way to a full stamp buffer,
  // although releases come only during the failure walk, after the last
  // stamp that the stop lets through.
  assign release_read       = (release_valid_q || release_count_q != 2'd0) && !port_status
                              && buffer_count_q != 2'd2;
  assign release_read_ctx   = (release_count_q != 2'd0) ? release0_ctx_q : release_ctx_q;
  assign release_push       = release_valid_q && !(release_read && release_count_q == 2'd0);
  assign release_pop        = release_read && release_count_q != 2'd0;
  assign release_count_next = release_count_q + {1'b0, release_push} - {1'b0, release_pop};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      release_count_q <= 2'd0;
    end else begin
      release_count_q <= release_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pop && release_count_q == 2'd2) begin
      release0_ctx_q <= release1_ctx_q;
    end else if (release_push && (release_count_q == 2'd0 || (release_count_q == 2'd1 && release_pop))) begin
      release0_ctx_q <= release_ctx_q;
    end

    if (release_push && ((release_count_q == 2'd1 && !release_pop) || (release_count_q == 2'd2 && release_pop))) begin
      release1_ctx_q <= release_ctx_q;
    end
  end

  // Reads win the port. A stamp that meets a read, or finds older stamps
  // waiting, joins the buffer, which writes its oldest entry in the next
  // cycle without a read. A read takes the newest stamp of its context from
  // the buffer or the stamp of the same cycle in place of the macro's word.
  assign stamp_data        = {seq_stamp_group, seq_stamp_number[24:0]};
  assign read_now          = port_status || release_read;
  assign read_ctx          = port_status ? port_ctx : release_read_ctx;
  assign write_now         = !read_now && (buffer_count_q != 2'd0 || stamp_write);
  assign buffer_push       = stamp_write && (read_now || buffer_count_q != 2'd0);
  assign buffer_pop        = write_now && buffer_count_q != 2'd0;
  assign buffer_count_next = buffer_count_q + {1'b0, buffer_push} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      buffer_count_q <= 2'd0;
      read_hit_q     <= 1'b0;
    end else begin
      buffer_count_q <= buffer_count_next;
      read_hit_q     <= read_now && ((stamp_write && seq_stamp_ctx == read_ctx)
                                     || (buffer_count_q == 2'd2 && buffer1_ctx_q == read_ctx)
                                     || (buffer_count_q != 2'd0 && buffer0_ctx_q == read_ctx));
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop && buffer_count_q == 2'd2) begin
      buffer0_ctx_q  <= buffer1_ctx_q;
      buffer0_data_q <= buffer1_data_q;
    end else if (buffer_push && (buffer_count_q == 2'd0 || (buffer_count_q == 2'd1 && buffer_pop))) begin
      buffer0_ctx_q  <= seq_stamp_ctx;
      buffer0_data_q <= stamp_data;
    end

    if (buffer_push && ((buffer_count_q == 2'd1 && !buffer_pop) || (buffer_count_q == 2'd2 && buffer_pop))) begin
      buffer1_ctx_q  <= seq_stamp_ctx;
      buffer1_data_q <= stamp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      if (stamp_write && seq_stamp_ctx == read_ctx) begin
        read_hit_data_q <= stamp_data;
      end else if (buffer_count_q == 2'd2 && buffer1_ctx_q == read_ctx) begin
        read_hit_data_q <= buffer1_data_q;
      end else begin
        read_hit_data_q <= buffer0_data_q;
      end
    end
  end

  assign sb_enable = read_now || write_now;
  assign sb_addr   = read_now ? read_ctx : (buffer_count_q != 2'd0 ? buffer0_ctx_q : seq_stamp_ctx);
  assign sb_wdata  = {1'b1, buffer_count_q != 2'd0 ? buffer0_data_q : stamp_data};

  wae_sram_256x32 u_sb_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (sb_enable),
    .write       (write_now),
    .addr        (sb_addr),
    .wdata       (sb_wdata),
    .rdata       (sb_rdata)
  );

  // -----------------------------------------------------------
  // Check stage
  // -----------------------------------------------------------

  // The stamped bit is taken with the read, and a stamp of the read cycle
  // counts as written before it
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      check_valid_q  <= 1'b0;
      check_live_q   <= 1'b0;
      check_direct_q <= 1'b0;
    end else begin
      check_valid_q  <= port_status;
      check_live_q   <= early_live;
      check_direct_q <= port_status && skid_empty && consume;
    end
  end

  always_ff @(posedge clk) begin
    if (port_status) begin
      check_ctx_q     <= port_ctx;
      check_code_q    <= port_beat_q[23:22];
      check_fields_q  <= {port_beat_q[21:16], port_beat_q[88:64]};
      check_stamped_q <= stamped_q[port_ctx] || (stamp_write && seq_stamp_ctx == port_ctx);
    end
  end

  // Compare straight on the macro output, so that a mismatch stops the
  // engine one cycle after a failed status would. A stamp in this cycle
  // misses the compare and is returned with the status.
  assign read_group     = read_hit_q ? read_hit_data_q[30:25] : sb_rdata[30:25];
  assign read_equal     = read_hit_q ? read_hit_data_q == check_fields_q : sb_rdata[30:0] == check_fields_q;
  assign check_equal    = check_stamped_q && read_equal;
  assign check_late     = stamp_write && seq_stamp_ctx == check_ctx_q;
  assign check_group    = check_late ? seq_stamp_group : read_group;
  assign early_mismatch = check_valid_q && check_live_q && check_code_q == STATUS_APPLIED && !check_equal;

  // -----------------------------------------------------------
  // Checks held for the head decode
  // -----------------------------------------------------------

  // One entry per status in the skid, oldest first. A status that reaches
  // the head in its own check cycle takes the check directly. A later stamp
  // of the context replaces the group, so that the status returns it.
  assign held_pop        = status_pop && held_count_q != 2'd0;
  assign held_push       = check_valid_q && !check_direct_q && !(status_pop && held_count_q == 2'd0);
  assign held0_group_now = (stamp_write && seq_stamp_ctx == held0_ctx_q) ? seq_stamp_group : held0_group_q;
  assign held1_group_now = (stamp_write && seq_stamp_ctx == held1_ctx_q) ? seq_stamp_group : held1_group_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      held_count_q <= 2'd0;
    end else begin
      held_count_q <= held_count_q + {1'b0, held_push} - {1'b0, held_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (held_pop && held_count_q == 2'd2) begin
      held0_ctx_q   <= held1_ctx_q;
      held0_equal_q <= held1_equal_q;
      held0_live_q  <= held1_live_q;
      held0_group_q <= held1_group_now;
    end else if (held_push && (held_count_q == 2'd0 || (held_count_q == 2'd1 && held_pop))) begin
      held0_ctx_q   <= check_ctx_q;
      held0_equal_q <= check_equal;
      held0_live_q  <= check_live_q;
      held0_group_q <= check_group;
    end else begin
      held0_group_q <= held0_group_now;
    end

    if (held_push && ((held_count_q == 2'd1 && !held_pop) || (held_count_q == 2'd2 && held_pop))) begin
      held1_ctx_q   <= check_ctx_q;
      held1_equal_q <= check_equal;
      held1_live_q  <= check_live_q;
      held1_group_q <= check_group;
    end else begin
      held1_group_q <= held1_group_now;
    end
  end

  // -----------------------------------------------------------
  // Match stage
  // -----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      match_valid_q   <= 1'b0;
      match_status_q  <= 1'b0;
      match_release_q <= 1'b0;
      match_direct_q  <= 1'b0;
    end else begin
      match_valid_q   <= issue;
      match_status_q  <= live_status;
      match_release_q <= release_read;
      if (consume) begin
        match_direct_q <= skid_empty;
      end
    end
  end

  // Context, then code, then offset and length, then the check of a status
  // that comes from the skid
  always_ff @(posedge clk) begin
    if (release_read) begin
      match_ctx_q <= release_read_ctx;
    end else if (consume) begin
      match_ctx_q <= head_ctx;
    end

    if (consume) begin
      match_code_q  <= head_data[23:22];
      match_wide_q  <= head_data[95:32];
      if (held_count_q == 2'd0) begin
        match_equal_q <= check_equal;
        match_live_q  <= check_live_q;
        match_group_q <= check_group;
      end else begin
        match_equal_q <= held0_equal_q;
        match_live_q  <= held0_live_q;
        match_group_q <= held0_group_now;
      end
    end
  end

  assign match_taken   = match_valid_q && match_status_q;
  assign match_return  = match_taken || match_release_q;
  assign stamp_late    = stamp_write && seq_stamp_ctx == match_ctx_q;
  assign match_stamped = stamped_q[match_ctx_q];

  assign match_equal      = match_direct_q ? check_equal : match_equal_q;
  assign match_read_group = (match_release_q || match_direct_q) ? read_group : match_group_q;
  assign mismatch         = match_taken && match_code_q == STATUS_APPLIED && !match_equal;

  // A status that the port decode found stray but the head decode takes
  // stops the engine here, late but exactly once. It needs a status that
  // arrives before its context's command-sent pulse.
  assign late_fail = match_taken && !match_direct_q && !match_live_q
                     && (match_code_q == STATUS_FAILED || (match_code_q == STATUS_APPLIED && !match_equal_q));

  always_comb begin
    match_event = '0;
    match_event[71:64] = match_ctx_q;
    if (match_status_q) begin
      match_event[74] = 1'b1;
      if (match_code_q == STATUS_APPLIED && match_equal) begin
        match_event[73:72] = RESULT_GOOD;
      end else if (match_code_q == STATUS_ABORTED) begin
        match_event[73:72] = RESULT_ABORTED;
      end else begin
        match_event[73:72] = RESULT_ERROR;
      end
    end else begin
      match_event[75]    = 1'b1;
      match_event[63:0]  = match_wide_q;
    end
  end

  // A status or a walk release returns the stamp of the context, also one
  // that is written in its match cycle and so missed the scoreboard read.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ack_valid_q <= 1'b0;
      ack_group_q <= '0;
    end else begin
      ack_valid_q <= match_return && (match_stamped || stamp_late);
      if (match_return && match_stamped) begin
        ack_group_q <= match_read_group;
      end else if (match_return && stamp_late) begin
        ack_group_q <= seq_stamp_group;
      end
    end
  end

  assign sts_ack_valid = ack_valid_q;
  assign sts_ack_group = ack_group_q;

  // -----------------------------------------------------------
  // Event queue to the splitter
  // -----------------------------------------------------------

  // The match stage cannot stall, because the macro output lasts one
  // cycle, so a beat issues only while the queue has room for it.
  assign event_pop        = (event0_q[75] || event0_q[74]) && spl_event_ready;
  assign event_room       = ({1'b0, event_count_q} + {2'b00, match_valid_q} - {2'b00, event_pop}) <= 3'd1;
  assign event_count_next = event_count_q + {1'b0, match_valid_q} - {1'b0, event_pop};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      event_count_q <= 2'd0;
      event0_q      <= '0;
      event1_q      <= '0;
    end else begin
      event_count_q <= event_count_next;
      case (event_count_q)
        2'd0: begin
          event0_q <= match_valid_q ? match_event : '0;
        end
        2'd1: begin
          if (event_pop) begin
            event0_q <= match_valid_q ? match_event : '0;
          end else if (match_valid_q) begin
            event1_q <= match_event;
          end
        end
        default: begin
          if (event_pop) begin
            event0_q <= event1_q;
            event1_q <= match_valid_q ? match_event : '0;
          end
        end
      endcase
    end
  end

  assign sts_grant_valid  = event0_q[75];
  assign sts_result_valid = event0_q[74];
  assign sts_result_code  = event0_q[73:72];
  assign sts_grant_ctx    = event0_q[71:64];
  assign sts_result_ctx   = event0_q[71:64];
  assign sts_grant_length = event0_q[63:32];
  assign sts_grant_offset = event0_q[31:0];

  // -----------------------------------------------------------
  // Relayed frames
  // -----------------------------------------------------------

  assign tx_free = !tx_valid_q || mtx_sts_ready;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tx_valid_q <= 1'b0;
      tx_keep_q  <= '0;
      tx_last_q  <= 1'b0;
      tx_port_q  <= 1'b0;
    end else if (frame_beat && consume) begin
      tx_valid_q <= 1'b1;
      tx_last_q  <= head_eop;
      tx_port_q  <= head_sop ? head_bytes[0] : frame_port_q;
      if (head_eop && head_bytes != 4'd0) begin
        tx_keep_q <= ~(16'hFFFF << head_bytes);
      end else begin
        tx_keep_q <= 16'hFFFF;
      end
    end else if (mtx_sts_ready) begin
      tx_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_beat && consume) begin
      tx_data_q <= head_data;
    end
  end

  assign sts_tx_valid = tx_valid_q;
  assign sts_tx_data  = tx_data_q;
  assign sts_tx_keep  = tx_keep_q;
  assign sts_tx_last  = tx_last_q;
  assign sts_tx_port  = tx_port_q;

  // -----------------------------------------------------------
  // Stop register
  // -----------------------------------------------------------

  // A failed status sets the stop from the port decode and a mismatch from
  // the check stage. A new failure wins over a resume in the same cycle.
  // The closed and drained flags are registers and still show the state
  // before the stop in its first cycle, so a resume then is ignored.
  assign stop_set  = early_fail || early_mismatch || late_fail;
  assign stop_load = stop_set && !stop_q;
  assign resume    = cbus_valid && cbus_write && register_hit && cbus_addr[3:2] == 2'd0 && cbus_wdata[0] && stop_seen_q && spl_closed_none && egr_drained;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stop_q      <= 1'b0;
      stop_seen_q <= 1'b0;
    end else begin
      stop_seen_q <= stop_q;
      if (stop_set) begin
        stop_q <= 1'b1;
      end else if (resume) begin
        stop_q <= 1'b0;
      end
    end
  end

  assign sts_stop = stop_q;

  // -----------------------------------------------------------
  // Hold of the failure walk
  // -----------------------------------------------------------

  // The stop is decoded ahead of the in-order decode, so the walk must not
  // reach a context whose status was accepted earlier and still waits here.
  // The beats in the skid after the stop's edge are counted out as they are
  // consumed, then the events queued up to the last of them as the splitter
  // takes them, and the splitter holds the walk until both counts are zero.
  // A beat accepted after the failing status may be counted too, which only
  // delays the walk.
  assign ahead_beats_end = stop_load ? skid_count_next == 2'd0 : ahead_beats_q == 2'd1 && skid_pop;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ahead_beats_q  <= 2'd0;
      ahead_events_q <= 2'd0;
    end else begin
      if (stop_load) begin
        ahead_beats_q <= skid_count_next;
      end else if (ahead_beats_q != 2'd0 && skid_pop) begin
        ahead_beats_q <= ahead_beats_q - 2'd1;
      end

      if (ahead_beats_end) begin
        ahead_events_q <= event_count_next + {1'b0, issue};
      end else if (ahead_events_q != 2'd0 && event_pop) begin
        ahead_events_q <= ahead_events_q - 2'd1;
      end
    end
  end

  assign sts_walk_hold = ahead_beats_q != 2'd0 || ahead_events_q != 2'd0;

  // Drained as the resume checks it. stop_q is added because stop_seen_q
  // still shows the stop in the cycle after a resume.
  assign sts_drained = stop_q && stop_seen_q && spl_closed_none && egr_drained;

  // -----------------------------------------------------------
  // Counters
  // -----------------------------------------------------------

  // Each count is taken a cycle after its event, off the decode paths
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stray_q          <= 1'b0;
      mismatch_q       <= 1'b0;
      unknown_q        <= 1'b0;
      stray_count_q    <= '0;
      mismatch_count_q <= '0;
      unknown_count_q  <= '0;
    end else begin
      stray_q    <= stray && consume;
      mismatch_q <= mismatch;
      unknown_q  <= unknown && consume;
      if (stray_q && stray_count_q != 16'hFFFF) begin
        stray_count_q <= stray_count_q + 16'd1;
      end
      if (mismatch_q && mismatch_count_q != 16'hFFFF) begin
        mismatch_count_q <= mismatch_count_q + 16'd1;
      end
      if (unknown_q && unknown_count_q != 16'hFFFF) begin
        unknown_count_q <= unknown_count_q + 16'd1;
      end
    end
  end

  // -----------------------------------------------------------
  // Register access
  // -----------------------------------------------------------

  // ENGINE, STRAY, MISMATCH and UNKNOWN at 0x0200 to 0x020C
  assign register_hit = cbus_addr[15:4] == 12'h020 && cbus_addr[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cbus_ack_q   <= 1'b0;
      cbus_rdata_q <= '0;
    end else begin
      cbus_ack_q   <= cbus_valid;
      cbus_rdata_q <= '0;
      if (cbus_valid && !cbus_write && register_hit) begin
        case (cbus_addr[3:2])
          2'd0:    cbus_rdata_q <= {30'd0, !spl_closed_none, stop_q};
          2'd1:    cbus_rdata_q <= {16'd0, stray_count_q};
          2'd2:    cbus_rdata_q <= {16'd0, mismatch_count_q};
          default: cbus_rdata_q <= {16'd0, unknown_count_q};
        endcase
      end
    end
  end

  assign cbus_ack   = cbus_ack_q;
  assign cbus_rdata = cbus_rdata_q;

endmodule
