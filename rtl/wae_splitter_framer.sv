// =============================================================
// wae_splitter_framer.sv    XFER_RDY and FCP_RSP frame builder
// =============================================================

module wae_splitter_framer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [23:0]  cfg_burst,

  // Refused commands, answered with their own fields
  input  logic         refuse_push,
  input  logic [1:0]   refuse_status,
  input  logic [23:0]  refuse_did,
  input  logic [23:0]  refuse_sid,
  input  logic [15:0]  refuse_oxid,
  input  logic         refuse_port,
  output logic         refuse_full,

  // Lowest context waiting for its first transfer-ready
  input  logic         first_found,
  input  logic [7:0]   first_index,
  output logic         first_take,

  // Requests for an open context, fields read from the context RAM
  input  logic         event_push,
  input  logic         event_xfer,
  input  logic         event_error,
  input  logic         event_silent,
  input  logic         event_first,
  input  logic [7:0]   event_ctx,
  input  logic [31:0]  event_offset,
  input  logic [31:0]  event_length,
  output logic [2:0]   event_count,

  // Context RAM read
  output logic         fetch_valid,
  output logic [7:0]   fetch_ctx,
  input  logic         fetch_issued,
  input  logic [4:0]   fetch_login,
  input  logic [15:0]  fetch_oxid,
  input  logic         fetch_port,
  input  logic [23:0]  fetch_dl,

  // Login table read
  output logic [4:0]   login_entry,
  input  logic         login_busy,
  input  logic [23:0]  login_host,
  input  logic [23:0]  login_target,

  // Context read for a response, which may now be freed
  output logic         done_valid,
  output logic [7:0]   done_ctx,

  // Frames toward the westbound merge
  output logic         tx_valid,
  output logic [127:0] tx_data,
  output logic [15:0]  tx_keep,
  output logic         tx_last,
  output logic         tx_port,
  input  logic         tx_ready
);

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // Status codes of a request
  localparam logic [1:0] STATUS_GOOD  = 2'd0;
  localparam logic [1:0] STATUS_CHECK = 2'd1;

  localparam int EVENTS = 4;
  localparam int FIRSTS = 2;

  typedef struct packed {
    logic        xfer;
    logic [7:0]  status;
    logic [15:0] rxid;
    logic [23:0] did;
    logic [23:0] sid;
    logic [15:0] oxid;
    logic [31:0] offset;
    logic [31:0] length;
  } frame_t;

  // Beat of an XFER_RDY (3 beats) or FCP_RSP (4 beats), byte 0 in bits 7:0
  function automatic logic [127:0] frame_beat(input frame_t frame, input logic [1:0] index, input logic [31:0] fcs);
    logic [127:0] beat;
    logic [7:0]   rctl;
    logic [7:0]   fctl;
    rctl = frame.xfer ? 8'h05 : 8'h07;
    fctl = frame.xfer ? 8'h89 : 8'h99;
    case (index)
      2'd0: begin
        beat = {48'h0, fctl, 8'h08, frame.sid[7:0], frame.sid[15:8], frame.sid[23:16], 8'h00,
                frame.did[7:0], frame.did[15:8], frame.did[23:16], rctl};
      end
      2'd1: begin
        beat = {frame.length[7:0], frame.length[15:8], frame.length[23:16], frame.length[31:24],
                frame.offset[7:0], frame.offset[15:8], frame.offset[23:16], frame.offset[31:24],
                32'h0, frame.rxid[7:0], frame.rxid[15:8], frame.oxid[7:0], frame.oxid[15:8]};
      end
      2'd2: begin
        beat = frame.xfer ? {64'h0, fcs, 32'h0} : {96'h0, frame.status, 24'h0};
      end
      default: begin
        beat = {96'h0, fcs};
      end
    endcase
    return beat;
  endfunction

  function automatic logic [7:0] scsi_status(input logic [1:0] status);
    logic [7:0] code;
    case (status)
      STATUS_GOOD:  code = 8'h00;
      STATUS_CHECK: code = 8'h02;
      default:      code = 8'h28;
    endcase
    return code;
  endfunction

  // -----------------------------------------------------------
  // Refusal queue
  // -----------------------------------------------------------

  localparam int REFUSE_WIDTH = 2 + 24 + 24 + 16 + 1;

  logic [REFUSE_WIDTH-1:0] refuse_head;
  logic [1:0]              refuse_count;
  logic                    refuse_pop;
  logic [1:0]              head_status;
  logic [23:0]             head_did;
  logic [23:0]             head_sid;
  logic [15:0]             head_oxid;
  logic                    head_port;

  wae_splitter_fifo #(.WIDTH(REFUSE_WIDTH)) u_refuse_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (refuse_push),
    .push_data ({refuse_status, refuse_did, refuse_sid, refuse_oxid, refuse_port}),
    .pop       (refuse_pop),
    .head      (refuse_head),
    .count     (refuse_count)
  );

  assign {head_status, head_did, head_sid, head_oxid, head_port} = refuse_head;
  assign refuse_full = refuse_count == 2'd2;

  // -----------------------------------------------------------
  // First transfer-ready queue
  // -----------------------------------------------------------

  logic [7:0]  first_ctx_q      [FIRSTS];
  logic        first_fetched_q  [FIRSTS];
  logic        first_inflight_q [FIRSTS];
  logic [4:0]  first_login_q    [FIRSTS];
  logic [15:0] first_oxid_q     [FIRSTS];
  logic        first_port_q     [FIRSTS];
  logic [23:0] first_dl_q       [FIRSTS];
  logic        first_write_q;
  logic        first_read_q;
  logic [1:0]  first_count_q;
  logic [1:0]  first_hold_q;
  logic        first_pop;

  // The search shows a taken context for two more cycles, so it is not
  // read again until it has seen the flag cleared.
  assign first_take = first_found & (first_hold_q == 2'd0) & (first_count_q != 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_write_q <= 1'b0;
      first_read_q  <= 1'b0;
      first_count_q <= '0;
      first_hold_q  <= '0;
    end else begin
      first_write_q <= first_write_q ^ first_take;
      first_read_q  <= first_read_q ^ first_pop;
      first_count_q <= first_count_q + {1'b0, first_take} - {1'b0, first_pop};
      if (first_take) begin
        first_hold_q <= 2'd2;
      end else if (first_hold_q != 2'd0) begin
        first_hold_q <= first_hold_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_take) begin
      first_ctx_q[first_write_q] <= first_index;
    end
  end

  // -----------------------------------------------------------
  // Event slots
  // -----------------------------------------------------------

  logic [EVENTS-1:0] slot_valid_q;
  logic [EVENTS-1:0] slot_wait_q;
  logic [EVENTS-1:0] slot_before_q [EVENTS];
  logic [EVENTS-1:0] slot_xfer_q;
  logic [EVENTS-1:0] slot_error_q;
  logic [EVENTS-1:0] slot_silent_q;
  logic [7:0]        slot_ctx_q      [EVENTS];
  logic [31:0]       slot_offset_q   [EVENTS];
  logic [31:0]       slot_length_q   [EVENTS];
  logic [EVENTS-1:0] slot_fetched_q;
  logic [EVENTS-1:0] slot_inflight_q;
  logic [4:0]        slot_login_q    [EVENTS];
  logic [15:0]       slot_oxid_q     [EVENTS];
  logic [EVENTS-1:0] slot_port_q;
  logic [2:0]        event_count_q;
  logic [1:0]        push_slot;
  logic [1:0]        first_held;
  logic              push_wait;
  logic              take_event;
  logic              skip_event;
  logic [1:0]        event_head_q;
  logic [1:0]        head;
  logic              head_valid;

  // Lowest free slot
  always_comb begin
    push_slot = '0;
    for (int e = EVENTS - 1; e >= 0; e--) begin
      if (!slot_valid_q[e]) begin
        push_slot = 2'(e);
      end
    end
  end

  // An event waits while its context's first transfer-ready is still in
  // the search or in the queue here. It counts as left once taken for its
  // frame, which this cycle's take may do.
  for (genvar f = 0; f < FIRSTS; f++) begin : g_held
    assign first_held[f] = ((first_count_q == 2'd2) | ((first_count_q == 2'd1) & (first_read_q == 1'(f))))
                         & (first_ctx_q[f] == event_ctx)
                         & !(first_pop & (first_read_q == 1'(f)));
  end

  assign push_wait = event_first | (|first_held);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q  <= '0;
      slot_wait_q   <= '0;
      event_count_q <= '0;
      for (int e = 0; e < EVENTS; e++) begin
        slot_before_q[e] <= '0;
      end
    end else begin
      event_count_q <= event_count_q + {2'b00, event_push} - {2'b00, take_event} - {2'b00, skip_event};

      for (int e = 0; e < EVENTS; e++) begin
        if (first_pop & (slot_ctx_q[e] == first_ctx_q[first_read_q])) begin
          slot_wait_q[e] <= 1'b0;
        end
        if (event_push & (push_slot != 2'(e))) begin
          slot_before_q[e][push_slot] <= 1'b0;
        end
      end

      if (take_event) begin
        slot_valid_q[event_head_q] <= 1'b0;
      end
      if (skip_event) begin
        slot_valid_q[head] <= 1'b0;
      end

      if (event_push) begin
        slot_valid_q[push_slot]  <= 1'b1;
        slot_wait_q[push_slot]   <= push_wait;
        slot_before_q[push_slot] <= ~(EVENTS'(1) << push_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      slot_xfer_q[push_slot]   <= event_xfer;
      slot_error_q[push_slot]  <= event_error;
      slot_silent_q[push_slot] <= event_silent;
      slot_ctx_q[push_slot]    <= event_ctx;
      slot_offset_q[push_slot] <= event_offset;
      slot_length_q[push_slot] <= event_length;
    end
  end

  assign event_count = event_count_q;

  // -----------------------------------------------------------
  // Context fetch, first transfer-readies ahead of events
  // -----------------------------------------------------------

  logic              candidate_valid;
  logic              candidate_first;
  logic [1:0]        candidate;
  logic [EVENTS-1:0] fetch_set;
  logic              fetch_valid_q;
  logic              fetch_first_q;
  logic [1:0]        fetch_slot_q;
  logic [7:0]        fetch_ctx_q;
  logic              capture_q;
  logic              capture_first_q;
  logic [1:0]        capture_slot_q;
  logic              fetch_load;

  // Oldest entry not waiting, not yet fetched and not in flight. Slots of
  // one context wait and stop waiting together, so they are read in order.
  assign fetch_set = slot_valid_q & ~slot_wait_q & ~slot_fetched_q & ~slot_inflight_q;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_first = 1'b0;
    candidate       = '0;
    for (int e = 0; e < EVENTS; e++) begin
      if (fetch_set[e] & !(|(fetch_set & slot_before_q[e]))) begin
        candidate_valid = 1'b1;
        candidate       = 2'(e);
      end
    end
    for (int i = FIRSTS - 1; i >= 0; i--) begin
      if ((2'(i) < first_count_q) & !first_fetched_q[first_read_q ^ 1'(i)] & !first_inflight_q[first_read_q ^ 1'(i)]) begin
        candidate_valid = 1'b1;
        candidate_first = 1'b1;
        candidate       = {1'b0, first_read_q ^ 1'(i)};
      end
    end
  end

  assign fetch_load = (!fetch_valid_q | fetch_issued) & candidate_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid_q   <= 1'b0;
      capture_q       <= 1'b0;
      slot_fetched_q  <= '0;
      slot_inflight_q <= '0;
      for (int f = 0; f < FIRSTS; f++) begin
        first_fetched_q[f]  <= 1'b0;
        first_inflight_q[f] <= 1'b0;
      end
    end else begin
      capture_q <= fetch_issued;

      if (event_push) begin
        slot_fetched_q[push_slot]  <= 1'b0;
        slot_inflight_q[push_slot] <= 1'b0;
      end

      if (first_take) begin
        first_fetched_q[first_write_q]  <= 1'b0;
        first_inflight_q[first_write_q] <= 1'b0;
      end

      if (!fetch_valid_q | fetch_issued) begin
        fetch_valid_q <= candidate_valid;
      end

      if (fetch_load & candidate_first) begin
        first_inflight_q[candidate[0]] <= 1'b1;
      end else if (fetch_load) begin
        slot_inflight_q[candidate] <= 1'b1;
      end

      if (capture_q & capture_first_q) begin
        first_fetched_q[capture_slot_q[0]]  <= 1'b1;
        first_inflight_q[capture_slot_q[0]] <= 1'b0;
      end else if (capture_q) begin
        slot_fetched_q[capture_slot_q]  <= 1'b1;
        slot_inflight_q[capture_slot_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_first_q <= candidate_first;
      fetch_slot_q  <= candidate;
      fetch_ctx_q   <= candidate_first ? first_ctx_q[candidate[0]] : slot_ctx_q[candidate];
    end

    if (fetch_issued) begin
      capture_first_q <= fetch_first_q;
      capture_slot_q  <= fetch_slot_q;
    end

    if (capture_q & capture_first_q) begin
      first_login_q[capture_slot_q[0]] <= fetch_login;
      first_oxid_q[capture_slot_q[0]]  <= fetch_oxid;
      first_port_q[capture_slot_q[0]]  <= fetch_port;
      first_dl_q[capture_slot_q[0]]    <= fetch_dl;
    end else if (capture_q) begin
      slot_login_q[capture_slot_q] <= fetch_login;
      slot_oxid_q[capture_slot_q]  <= fetch_oxid;
      slot_port_q[capture_slot_q]  <= fetch_port;
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_ctx   = fetch_ctx_q;

  assign done_valid = capture_q & !capture_first_q & !slot_xfer_q[capture_slot_q];
  assign done_ctx   = slot_ctx_q[capture_slot_q];

  // -----------------------------------------------------------
  // Source choice, round robin a cycle ahead of the take
  // -----------------------------------------------------------

  localparam logic [1:0] SOURCE_REFUSE = 2'd0;
  localparam logic [1:0] SOURCE_FIRST  = 2'd1;
  localparam logic [1:0] SOURCE_EVENT  = 2'd2;

  logic [EVENTS-1:0] head_set;
  logic              first_capture;
  logic              event_capture;
  logic              refuse_wait;
  logic              first_wait;
  logic              event_wait;
  logic              pick_refuse;
  logic              pick_first;
  logic              pick_event;
  logic              pick_refuse_q;
  logic              pick_first_q;
  logic              pick_event_q;
  logic [1:0]        last_source_q;
  logic [4:0]        login_entry_q;
  logic              build_free;
  logic              take_refuse;
  logic              take_first;

  // The oldest slot that does not wait leads the events
  assign head_set = slot_valid_q & ~slot_wait_q;

  always_comb begin
    head_valid = 1'b0;
    head       = '0;
    for (int e = 0; e < EVENTS; e++) begin
      if (head_set[e] & !(|(head_set & slot_before_q[e]))) begin
        head_valid = 1'b1;
        head       = 2'(e);
      end
    end
  end

  // An entry whose fields arrive this cycle counts as waiting, and its login
  // index is taken from the RAM, so that the registered choice adds no cycle
  assign first_capture = capture_q & capture_first_q & (capture_slot_q[0] == first_read_q);
  assign event_capture = capture_q & !capture_first_q & (capture_slot_q == head);
  assign refuse_wait   = (refuse_count != 2'd0) | refuse_push;
  assign first_wait    = (first_count_q != 2'd0) & (first_fetched_q[first_read_q] | first_capture);
  assign event_wait    = head_valid & (slot_fetched_q[head] | event_capture) & !slot_silent_q[head];

  // Of the sources with a frame to build, the first after the one last
  // taken
  always_comb begin
    pick_refuse = 1'b0;
    pick_first  = 1'b0;
    pick_event  = 1'b0;
    case (last_source_q)
      SOURCE_REFUSE: begin
        pick_first  = first_wait;
        pick_event  = !first_wait & event_wait;
        pick_refuse = !first_wait & !event_wait & refuse_wait;
      end
      SOURCE_FIRST: begin
        pick_event  = event_wait;
        pick_refuse = !event_wait & refuse_wait;
        pick_first  = !event_wait & !refuse_wait & first_wait;
      end
      default: begin
        pick_refuse = refuse_wait;
        pick_first  = !refuse_wait & first_wait;
        pick_event  = !refuse_wait & !first_wait & event_wait;
      end
    endcase
  end

  // A choice made in the cycle of a take is stale, but the build is never
  // free in the cycle after a take, so it is never used.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_refuse_q <= 1'b0;
      pick_first_q  <= 1'b0;
      pick_event_q  <= 1'b0;
      last_source_q <= SOURCE_EVENT;
    end else begin
      pick_refuse_q <= pick_refuse;
      pick_first_q  <= pick_first;
      pick_event_q  <= pick_event;
      if (take_refuse) begin
        last_source_q <= SOURCE_REFUSE;
      end else if (take_first) begin
        last_source_q <= SOURCE_FIRST;
      end else if (take_event) begin
        last_source_q <= SOURCE_EVENT;
      end
    end
  end

  always_ff @(posedge clk) begin
    event_head_q  <= head;
    if (pick_first) begin
      login_entry_q <= first_capture ? fetch_login : first_login_q[first_read_q];
    end else begin
      login_entry_q <= event_capture ? fetch_login : slot_login_q[head];
    end
  end

  assign take_refuse = build_free & pick_refuse_q;
  assign take_first  = build_free & pick_first_q & !login_busy;
  assign take_event  = build_free & pick_event_q & !login_busy;
  assign refuse_pop  = take_refuse;
  assign first_pop   = take_first;
  assign login_entry = login_entry_q;

  // A silent entry, for an aborted exchange, frees its context at its fetch
  // like a response and then leaves without a frame.
  assign skip_event = head_valid & slot_fetched_q[head] & slot_silent_q[head];

  // -----------------------------------------------------------
  // Build, head CRC and then the CRC field
  // -----------------------------------------------------------

  logic         out_advance;
  logic         cur_valid_q;
  logic [1:0]   cur_index_q;
  logic         cur_free;
  logic         build_valid_q;
  logic         build_stage_q;
  frame_t       build_q;
  logic         build_port_q;
  logic         build_to_cur;
  frame_t       refuse_frame;
  frame_t       first_frame;
  frame_t       event_frame;
  logic [23:0]  first_dl;
  logic [31:0]  head_term;
  logic [31:0]  head_init;
  logic [31:0]  head_crc_q;
  logic [31:0]  tail_term;
  logic [31:0]  head_32;
  logic [31:0]  head_128;
  logic [31:0]  fcs;

  assign build_to_cur = build_valid_q & build_stage_q & cur_free;
  assign build_free   = !build_valid_q | build_to_cur;

  // A refused command is answered with RX_ID FFFF
  always_comb begin
    refuse_frame.xfer   = 1'b0;
    refuse_frame.status = scsi_status(head_status);
    refuse_frame.rxid   = 16'hFFFF;
    refuse_frame.did    = head_did;
    refuse_frame.sid    = head_sid;
    refuse_frame.oxid   = head_oxid;
    refuse_frame.offset = '0;
    refuse_frame.length = '0;
  end

  assign first_dl = first_dl_q[first_read_q];

  always_comb begin
    first_frame.xfer   = 1'b1;
    first_frame.status = '0;
    first_frame.rxid   = {8'h00, first_ctx_q[first_read_q]};
    first_frame.did    = login_host;
    first_frame.sid    = login_target;
    first_frame.oxid   = first_oxid_q[first_read_q];
    first_frame.offset = '0;
    first_frame.length = {8'h00, (first_dl < cfg_burst) ? first_dl : cfg_burst};
  end

  always_comb begin
    event_frame.xfer   = slot_xfer_q[event_head_q];
    event_frame.status = scsi_status(slot_error_q[event_head_q] ? STATUS_CHECK : STATUS_GOOD);
    event_frame.rxid   = {8'h00, slot_ctx_q[event_head_q]};
    event_frame.did    = login_host;
    event_frame.sid    = login_target;
    event_frame.oxid   = slot_oxid_q[event_head_q];
    event_frame.offset = slot_xfer_q[event_head_q] ? slot_offset_q[event_head_q] : 32'h0;
    event_frame.length = slot_xfer_q[event_head_q] ? slot_length_q[event_head_q] : 32'h0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      build_valid_q <= 1'b0;
      build_stage_q <= 1'b0;
    end else if (take_refuse | take_first | take_event) begin
      build_valid_q <= 1'b1;
      build_stage_q <= 1'b0;
    end else if (build_to_cur) begin
      build_valid_q <= 1'b0;
    end else if (build_valid_q) begin
      build_stage_q <= 1'b1;
    end
  end

  // The frame is selected by the registered choice, off the take's path
  always_ff @(posedge clk) begin
    if (take_refuse | take_first | take_event) begin
      if (pick_refuse_q) begin
        build_q      <= refuse_frame;
        build_port_q <= head_port;
      end else if (pick_first_q) begin
        build_q      <= first_frame;
        build_port_q <= first_port_q[first_read_q];
      end else begin
        build_q      <= event_frame;
        build_port_q <= slot_port_q[event_head_q];
      end
    end
  end

  // Register after the 32 header and payload bytes of beats 0 and 1
  wae_crc32_data #(.WIDTH(256)) u_crc_head (
    .data ({frame_beat(build_q, 2'd1, 32'h0), frame_beat(build_q, 2'd0, 32'h0)}),
    .crc  (head_term)
  );

  wae_crc32_advance #(.BITS(256)) u_crc_init (
    .crc_in  (CRC_INIT),
    .crc_out (head_init)
  );

  always_ff @(posedge clk) begin
    if (build_valid_q & !build_stage_q) begin
      head_crc_q <= head_init ^ head_term;
    end
  end

  // XFER_RDY ends its CRC after 4 zero bytes, FCP_RSP after beat 2
  wae_crc32_data #(.WIDTH(128)) u_crc_tail (
    .data (frame_beat(build_q, 2'd2, 32'h0)),
    .crc  (tail_term)
  );

  wae_crc32_advance #(.BITS(32)) u_crc_32 (
    .crc_in  (head_crc_q),
    .crc_out (head_32)
  );

  wae_crc32_advance #(.BITS(128)) u_crc_128 (
    .crc_in  (head_crc_q),
    .crc_out (head_128)
  );

  assign fcs = ~(build_q.xfer ? head_32 : (head_128 ^ tail_term));

  // -----------------------------------------------------------
  // Current frame and output register
  // -----------------------------------------------------------

  frame_t       cur_q;
  logic         cur_port_q;
  logic [31:0]  cur_fcs_q;
  logic [1:0]   cur_last;
  logic         tx_valid_q;
  logic [127:0] tx_data_q;
  logic [15:0]  tx_keep_q;
  logic         tx_last_q;
  logic         tx_port_q;

  assign out_advance = !tx_valid_q | tx_ready;
  assign cur_last    = cur_q.xfer ? 2'd2 : 2'd3;
  assign cur_free    = !cur_valid_q | (out_advance & (cur_index_q == cur_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cur_valid_q <= 1'b0;
      cur_index_q <= '0;
    end else if (build_to_cur) begin
      cur_valid_q <= 1'b1;
      cur_index_q <= '0;
    end else if (out_advance & cur_valid_q) begin
      cur_valid_q <= cur_index_q != cur_last;
      cur_index_q <= cur_index_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (build_to_cur) begin
      cur_q      <= build_q;
      cur_port_q <= build_port_q;
      cur_fcs_q  <= fcs;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid_q <= 1'b0;
    end else if (out_advance) begin
      tx_valid_q <= cur_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance & cur_valid_q) begin
      tx_data_q <= frame_beat(cur_q, cur_index_q, cur_fcs_q);
      tx_last_q <= cur_index_q == cur_last;
      tx_port_q <= cur_port_q;
      if (cur_index_q != cur_last) begin
        tx_keep_q <= 16'hFFFF;
      end else if (cur_q.xfer) begin
        tx_keep_q <= 16'h00FF;
      end else begin
        tx_keep_q <= 16'h000F;
      end
    end
  end

  assign tx_valid = tx_valid_q;
  assign tx_data  = tx_data_q;
  assign tx_keep  = tx_keep_q;
  assign tx_last  = tx_last_q;
  assign tx_port  = tx_port_q;

endmodule
