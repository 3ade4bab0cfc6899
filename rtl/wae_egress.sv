// =============================================================
// wae_egress.sv    WAN transmit message builder
// =============================================================

module wae_egress
  import wae_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Beats from the staging ring
  input  logic         stg_rd_valid,
  input  logic [127:0] stg_rd_data,
  input  logic         stg_rd_eop,
  input  logic [1:0]   stg_rd_words,
  input  logic         stg_rd_bad,
  input  logic         stg_rd_port,
  input  logic [1:0]   stg_rd_kind,
  input  logic [127:0] stg_rd_header,
  input  logic         stg_rd_next_valid,
  input  logic [63:0]  stg_rd_next_upper,
  input  logic         stg_rd_next_eop,
  input  logic [1:0]   stg_rd_next_words,
  input  logic         stg_rd_next_bad,
  output logic         egr_rd_ready,
  output logic         egr_rd_next,
  input  logic         stg_accel_none,

  // Engine failure
  input  logic         sts_stop,
  output logic         egr_drained,

  // Control messages
  input  logic         spl_msg_valid,
  input  logic [127:0] spl_msg_data,
  output logic         egr_msg_ready,

  // Commands sent
  output logic         egr_cmd_sent,
  output logic [7:0]   egr_cmd_ctx,

  // WAN transmit
  output logic         wan_tx_valid,
  input  logic         wan_tx_ready,
  output logic [127:0] wan_tx_data,
  output logic         wan_tx_sop,
  output logic         wan_tx_eop,
  output logic [3:0]   wan_tx_bytes,
  output logic [1:0]   wan_tx_kind,
  output logic         wan_tx_abort,
  input  logic         wan_tx_credit,
  output logic         wan_link_up
);

  // -----------------------------------------------------------
  // Types
  // -----------------------------------------------------------

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_BODY,
    FRAME_DATA,
    FRAME_FLUSH,
    FRAME_SKIP
  } frame_state_t;

  typedef enum logic [1:0] {
    SOURCE_RING,
    SOURCE_ALIGN,
    SOURCE_HEADER,
    SOURCE_MESSAGE
  } beat_source_t;

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [1:0]   kind;
    logic         aborted;
  } wan_beat_t;

  // -----------------------------------------------------------
  // Reset and link
  // -----------------------------------------------------------

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q     <= rst_n;
    wan_link_up <= reset_q;
  end

  // -----------------------------------------------------------
  // State
  // -----------------------------------------------------------

  frame_state_t state;
  logic [1:0]   kind;
  logic [63:0]  save;
  logic         flush_bad;
  logic         abort_pending;
  logic [7:0]   command_ctx;
  logic         stop_q;
  logic         message_valid;
  logic [127:0] message_data;
  logic         credit_pulse;
  logic [11:0]  credits;
  logic         room;

  frame_state_t state_next;
  logic [1:0]   kind_next;
  logic [63:0]  save_next;
  logic         flush_bad_next;
  logic         abort_next;
  logic         message_take;

  logic         send_ok;
  logic         message_open;
  logic         stop_first;
  logic         discard;
  logic         slot_busy;

  logic         beat_valid;
  beat_source_t beat_source;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [3:0]   beat_bytes;
  logic [1:0]   beat_kind;
  logic         beat_abort;
  logic         beat_tentative;
  wan_beat_t    beat;

  // -----------------------------------------------------------
  // Beat selection
  // -----------------------------------------------------------

  assign send_ok      = credits != 12'd0 && room;
  assign message_open = state == FRAME_BODY || state == FRAME_DATA || state == FRAME_FLUSH;
  assign stop_first   = sts_stop && !stop_q;

  assign discard = stg_rd_kind == CLASS_DROP || (sts_stop && stg_rd_kind != CLASS_RELAY);

  always_comb begin
    beat_valid     = 1'b0;
    beat_source    = SOURCE_ALIGN;
    beat_sop       = 1'b0;
    beat_eop       = 1'b0;
    beat_bytes     = 4'd0;
    beat_kind      = kind;
    beat_abort     = 1'b0;
    beat_tentative = 1'b0;
    egr_rd_ready   = 1'b0;
    egr_rd_next    = 1'b0;
    message_take   = 1'b0;
    slot_busy      = 1'b0;
    state_next     = state;
    kind_next      = kind;
    save_next      = save;
    flush_bad_next = flush_bad;
    abort_next     = abort_pending;

    // Abort beat owed since the stop
    if (abort_pending) begin
      slot_busy  = 1'b1;
      beat_valid = send_ok;
      beat_eop   = 1'b1;
      beat_abort = 1'b1;
      abort_next = !send_ok;
    end else if (message_valid && !message_open && send_ok) begin
      slot_busy    = 1'b1;
      beat_valid   = 1'b1;
      beat_source  = SOURCE_MESSAGE;
      beat_sop     = 1'b1;
      beat_eop     = 1'b1;
      beat_kind    = TX_KIND_CONTROL;
      message_take = 1'b1;
    end

    case (state)
      FRAME_IDLE: begin
        if (stg_rd_valid && !abort_pending) begin
          if (discard) begin
            egr_rd_ready = 1'b1;
            if (!stg_rd_eop) begin
              state_next = FRAME_SKIP;
            end
          end else if (!slot_busy && send_ok) begin
            case (stg_rd_kind)
              CLASS_COMMAND: begin
                beat_valid  = 1'b1;
                beat_source = SOURCE_HEADER;
                beat_sop    = 1'b1;
                beat_kind   = TX_KIND_COMMAND;
                kind_next   = TX_KIND_COMMAND;
                state_next  = FRAME_BODY;
              end
              CLASS_DATA: begin
                // The header goes out with the first two beats, once
                // the second shows whether the frame has a payload.
                if (stg_rd_eop) begin
                  beat_valid   = 1'b1;
                  beat_source  = SOURCE_HEADER;
                  beat_sop     = 1'b1;
                  beat_eop     = 1'b1;
                  beat_kind    = TX_KIND_DATA;
                  beat_abort   = stg_rd_bad;
                  egr_rd_ready = 1'b1;
                end else if (stg_rd_next_valid) begin
                  beat_valid   = 1'b1;
                  beat_source  = SOURCE_HEADER;
                  beat_sop     = 1'b1;
                  beat_kind    = TX_KIND_DATA;
                  kind_next    = TX_KIND_DATA;
                  egr_rd_ready = 1'b1;
                  egr_rd_next  = 1'b1;
                  save_next    = stg_rd_next_upper;
                  if (!stg_rd_next_eop) begin
                    state_next = FRAME_DATA;
                  end else if (stg_rd_next_words == 2'd3) begin
                    flush_bad_next = stg_rd_next_bad;
                    state_next     = FRAME_FLUSH;
                  end else begin
                    beat_eop   = 1'b1;
                    beat_abort = stg_rd_next_bad;
                  end
                end
              end
              default: begin
                beat_valid   = 1'b1;
                beat_source  = SOURCE_RING;
                beat_sop     = 1'b1;
                beat_eop     = stg_rd_eop;
                beat_bytes   = stg_rd_eop ? {stg_rd_words + 2'd1, 2'b00} : {3'b000, stg_rd_port};
                beat_kind    = TX_KIND_FRAME;
                beat_abort   = stg_rd_eop && stg_rd_bad;
                kind_next    = TX_KIND_FRAME;
                egr_rd_ready = 1'b1;
                if (!stg_rd_eop) begin
                  state_next = FRAME_BODY;
                end
              end
            endcase
          end
        end
      end

      // With the ring empty in the first stop cycle, a tentative abort
      // beat stands in for the next beat. The output stage keeps it only
      // where this message is the one in flight at the port.
      FRAME_BODY: begin
        if (!slot_busy && send_ok) begin
          if (stg_rd_valid) begin
            beat_valid   = 1'b1;
            beat_source  = SOURCE_RING;
            egr_rd_ready = 1'b1;
            if (stg_rd_eop) begin
              beat_eop   = 1'b1;
              beat_bytes = {stg_rd_words + 2'd1, 2'b00};
              beat_abort = stg_rd_bad;
              state_next = FRAME_IDLE;
            end
          end else if (stop_first) begin
            beat_valid     = 1'b1;
            beat_eop       = 1'b1;
            beat_abort     = 1'b1;
            beat_tentative = 1'b1;
          end
        end
      end

      // Payload beat k joins the upper half of frame beat k+1 with
      // the lower half of frame beat k+2.
      FRAME_DATA: begin
        if (!slot_busy && send_ok) begin
          if (stg_rd_valid) begin
            beat_valid   = 1'b1;
            egr_rd_ready = 1'b1;
            save_next    = stg_rd_data[127:64];
            if (stg_rd_eop && stg_rd_words == 2'd3) begin
              flush_bad_next = stg_rd_bad;
              state_next     = FRAME_FLUSH;
            end else if (stg_rd_eop) begin
              beat_eop   = 1'b1;
              beat_bytes = {stg_rd_words + 2'd2, 2'b00};
              beat_abort = stg_rd_bad;
              state_next = FRAME_IDLE;
            end
          end else if (stop_first) begin
            beat_valid     = 1'b1;
            beat_eop       = 1'b1;
            beat_abort     = 1'b1;
            beat_tentative = 1'b1;
          end
        end
      end

      FRAME_FLUSH: begin
        if (!slot_busy && send_ok) begin
          beat_valid = 1'b1;
          beat_eop   = 1'b1;
          beat_bytes = 4'd4;
          beat_abort = flush_bad;
          state_next = FRAME_IDLE;
        end
      end

      FRAME_SKIP: begin
        if (stg_rd_valid) begin
          egr_rd_ready = 1'b1;
          if (stg_rd_eop) begin
            state_next = FRAME_IDLE;
          end
        end
      end

      default: begin
        state_next = FRAME_IDLE;
      end
    endcase
  end

  always_comb begin
    case (beat_source)
      SOURCE_RING:    beat_data = stg_rd_data;
      SOURCE_HEADER:  beat_data = stg_rd_header;
      SOURCE_MESSAGE: beat_data = message_data;
      default:        beat_data = {stg_rd_data[63:0], save};
    endcase
  end

  assign beat = '{beat_data, beat_sop, beat_eop, beat_bytes, beat_kind, beat_abort};

  // -----------------------------------------------------------
  // Builder state
  // -----------------------------------------------------------

  logic abandon;
  logic abort_owed;

  // A message given up at the stop is skipped in the ring, or ends at once
  // from FRAME_FLUSH, which has nothing left there. Drained once the cut
  // message has its abort beat and the ring holds no COMMAND or DATA
  // frame. A resume waits for it, because COMMAND and DATA frames are
  // discarded only while stopped.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state         <= FRAME_IDLE;
      kind          <= TX_KIND_FRAME;
      abort_pending <= 1'b0;
      stop_q        <= 1'b0;
      egr_drained   <= 1'b0;
    end else begin
      if (abandon) begin
        state <= state_next == FRAME_BODY || state_next == FRAME_DATA ? FRAME_SKIP : FRAME_IDLE;
      end else begin
        state <= state_next;
      end
      kind          <= kind_next;
      abort_pending <= abort_next || abort_owed;
      stop_q        <= sts_stop;
      egr_drained   <= stg_accel_none && !abort_next && !abort_owed;
    end
    save      <= save_next;
    flush_bad <= flush_bad_next;
  end

  // -----------------------------------------------------------
  // Control message holding register
  // -----------------------------------------------------------

  assign egr_msg_ready = reset_q && !message_valid;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      message_valid <= 1'b0;
    end else if (egr_msg_ready && spl_msg_valid) begin
      message_valid <= 1'b1;
    end else if (message_take) begin
      message_valid <= 1'b0;
    end
    if (egr_msg_ready && spl_msg_valid) begin
      message_data <= spl_msg_data;
    end
  end

  // -----------------------------------------------------------
  // Credits
  // -----------------------------------------------------------

  logic [3:0] withdrawn;
  logic [3:0] withdrawn_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      credit_pulse <= 1'b0;
      credits      <= '0;
      withdrawn_q  <= '0;
    end else begin
      credit_pulse <= wan_tx_credit;
      credits      <= credits + 12'(credit_pulse) + 12'($countones(withdrawn_q)) - 12'(beat_valid);
      withdrawn_q  <= withdrawn;
    end
  end

  // -----------------------------------------------------------
  // Port
  // -----------------------------------------------------------

  logic wan_tx_taken;
  logic port_open;

  assign wan_tx_taken = wan_tx_valid && wan_tx_ready;

  // A COMMAND counts as sent once its last beat leaves without abort. The
  // next COMMAND header can leave in the pulse cycle at the earliest, so
  // the context register still holds the right value.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      port_open    <= 1'b0;
      egr_cmd_sent <= 1'b0;
    end else begin
      if (wan_tx_taken) begin
        port_open <= !wan_tx_eop;
      end
      egr_cmd_sent <= wan_tx_taken && wan_tx_eop && !wan_tx_abort && wan_tx_kind == TX_KIND_COMMAND;
    end
    if (wan_tx_taken && wan_tx_sop && wan_tx_kind == TX_KIND_COMMAND) begin
      command_ctx <= wan_tx_data[7:0];
    end
  end

  assign egr_cmd_ctx = command_ctx;

  // -----------------------------------------------------------
  // Output register and skid buffer
  // -----------------------------------------------------------

  wan_beat_t  skid [2];
  logic       skid_head;
  logic [1:0] skid_count;
  logic       out_load;
  logic       out_held;
  logic       skid_push;
  wan_beat_t  out_beat;
  wan_beat_t  skid_first;
  logic       second_sop;
  logic [1:0] second_kind;

  function automatic logic accelerated(logic [1:0] beat_kind_in);
    return beat_kind_in == TX_KIND_COMMAND || beat_kind_in == TX_KIND_DATA;
  endfunction

  // wan_tx_ready reaches only these enables and the selects between the
  // held and moved cases below. Room is registered, and the two entries
  // take the beats made while it catches up.
  assign out_held    = wan_tx_valid && !wan_tx_ready;
  assign out_load    = !out_held;
  assign skid_push   = beat_valid && !(out_load && skid_count == 2'd0);
  assign skid_first  = skid[skid_head];
  assign second_sop  = skid[!skid_head].sop;
  assign second_kind = skid[!skid_head].kind;
  assign out_beat    = skid_count != 2'd0 ? skid_first : beat;

  // -----------------------------------------------------------
  // Stop at the port
  // -----------------------------------------------------------

  // The message in flight is the one still open at the port after the
  // edge that ends the first stop cycle. A waiting beat is part of it when
  // no sop lies between that beat and the port. Its first waiting beat
  // becomes the abort beat and the rest are withdrawn, as is every other
  // waiting COMMAND or DATA beat and a tentative abort beat. Each decision
  // is made for a presented beat that stays (held) and for one that leaves
  // or is absent (moved), so that wan_tx_ready only selects between them.
  //
  // No COMMAND or DATA begins at the builder in the first stop cycle, so
  // the beat made then is a sop exactly when no message was open, and the
  // registered state stands in for the beat's own flags.
  logic       in_flight_moved;
  logic       skid_sop;
  logic       first_in_flight_held;
  logic       first_in_flight_moved;
  logic       beat_in_flight_held;
  logic       beat_in_flight_moved;
  logic       builder_accelerated;
  logic       cut_port;
  logic       drop_port;
  logic       cut_load;
  logic       drop_first_held;
  logic       drop_first_moved;
  logic       drop_second_held;
  logic       drop_second_moved;
  logic       drop_beat_held;
  logic       drop_beat_moved;
  logic [1:0] count_held;
  logic       count_moved;

  assign in_flight_moved       = wan_tx_valid ? !wan_tx_eop : port_open;
  assign skid_sop              = (skid_count != 2'd0 && skid_first.sop) || (skid_count == 2'd2 && second_sop);
  assign first_in_flight_held  = port_open && !skid_first.sop;
  assign first_in_flight_moved = in_flight_moved && !skid_first.sop;
  assign beat_in_flight_held   = port_open && !skid_sop && message_open;
  assign beat_in_flight_moved  = in_flight_moved && !skid_sop && message_open;
  assign builder_accelerated   = message_open && accelerated(kind);

  // Presented beat and first skid entry
  assign cut_port         = stop_first && !wan_tx_sop;
  assign drop_port        = stop_first && wan_tx_sop && accelerated(wan_tx_kind);
  assign cut_load         = stop_first && (skid_count != 2'd0 ? first_in_flight_moved : beat_in_flight_moved);
  assign drop_first_held  = stop_first && skid_count != 2'd0 && (first_in_flight_held || accelerated(skid_first.kind));
  assign drop_first_moved = stop_first && skid_count != 2'd0 && !first_in_flight_moved && accelerated(skid_first.kind);

  // Second skid entry and the beat made in the first stop cycle
  assign drop_second_held  = stop_first && skid_count == 2'd2 &&
                             ((first_in_flight_held && !second_sop) || accelerated(second_kind));
  assign drop_second_moved = stop_first && skid_count == 2'd2 &&
                             ((first_in_flight_moved && !second_sop) || accelerated(second_kind));
  assign drop_beat_held    = stop_first && beat_valid &&
                             (beat_in_flight_held || builder_accelerated || beat_tentative);
  assign drop_beat_moved   = stop_first && beat_valid &&
                             (beat_in_flight_moved ? skid_count != 2'd0 : builder_accelerated || beat_tentative);

  // Entries left in the skid. With the presented beat moving, at most
  // one is left.
  always_comb begin
    case (skid_count)
      2'd0:    count_held = {1'b0, beat_valid && !drop_beat_held};
      2'd1:    count_held = drop_first_held ? {1'b0, beat_valid && !drop_beat_held}
                                            : {beat_valid && !drop_beat_held, !(beat_valid && !drop_beat_held)};
      default: count_held = drop_first_held ? {1'b0, !drop_second_held}
                                            : {!drop_second_held, drop_second_held};
    endcase
  end

  assign count_moved = skid_count == 2'd1 ? beat_valid && !drop_beat_moved
                     : skid_count == 2'd2 && !drop_second_moved;

  // A held beat of the message in flight becomes its abort beat, so none
  // is owed then
  assign abort_owed = stop_first && !out_held && in_flight_moved &&
                      !(skid_count != 2'd0 ? first_in_flight_moved : beat_valid && beat_in_flight_moved);
  assign abandon    = stop_first && (builder_accelerated || (out_held ? beat_in_flight_held : beat_in_flight_moved));
  assign withdrawn  = {out_held && drop_port,
                       out_held ? drop_first_held : drop_first_moved,
                       out_held ? drop_second_held : drop_second_moved,
                       out_held ? drop_beat_held : drop_beat_moved};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      wan_tx_valid <= 1'b0;
      wan_tx_sop   <= 1'b0;
      wan_tx_eop   <= 1'b0;
      wan_tx_bytes <= '0;
      wan_tx_kind  <= '0;
      wan_tx_abort <= 1'b0;
      skid_head    <= 1'b0;
      skid_count   <= '0;
      room         <= 1'b0;
    end else begin
      if (out_held) begin
        wan_tx_valid <= !drop_port;
        wan_tx_eop   <= wan_tx_eop || cut_port;
        wan_tx_bytes <= cut_port ? 4'd0 : wan_tx_bytes;
        wan_tx_abort <= wan_tx_abort || cut_port;
      end else begin
        wan_tx_valid <= skid_count != 2'd0 ? !drop_first_moved : beat_valid && !drop_beat_moved;
        wan_tx_sop   <= out_beat.sop;
        wan_tx_eop   <= out_beat.eop || cut_load;
        wan_tx_bytes <= cut_load ? 4'd0 : out_beat.bytes;
        wan_tx_kind  <= out_beat.kind;
        wan_tx_abort <= out_beat.aborted || cut_load;
      end
      skid_head  <= skid_head ^ (out_held ? drop_first_held : skid_count != 2'd0);
      skid_count <= out_held ? count_held : {1'b0, count_moved};
      room       <= !out_held || count_held != 2'd2;
    end
    if (out_load) begin
      wan_tx_data <= out_beat.data;
    end
    if (skid_push) begin
      skid[skid_head ^ skid_count[0]] <= beat;
    end
  end

endmodule
