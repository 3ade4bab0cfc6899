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
  logic         command_start;
  logic         command_done;
  logic         message_take;

  logic         send_ok;
  logic         message_open;
  logic         cut;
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
  wan_beat_t    beat;

  // -----------------------------------------------------------
  // Beat selection
  // -----------------------------------------------------------

  assign send_ok      = credits != 12'd0 && room;
  assign message_open = state == FRAME_BODY || state == FRAME_DATA || state == FRAME_FLUSH;

  // Only the message open when the stop rises is cut. Relayed frames
  // started while stopped run to their end.
  assign cut = sts_stop && !stop_q && message_open;

  assign discard = stg_rd_kind == CLASS_DROP || (sts_stop && stg_rd_kind != CLASS_RELAY);

  always_comb begin
    beat_valid     = 1'b0;
    beat_source    = SOURCE_ALIGN;
    beat_sop       = 1'b0;
    beat_eop       = 1'b0;
    beat_bytes     = 4'd0;
    beat_kind      = kind;
    beat_abort     = 1'b0;
    egr_rd_ready   = 1'b0;
    egr_rd_next    = 1'b0;
    message_take   = 1'b0;
    command_start  = 1'b0;
    command_done   = 1'b0;
    slot_busy      = 1'b0;
    state_next     = state;
    kind_next      = kind;
    save_next      = save;
    flush_bad_next = flush_bad;
    abort_next     = abort_pending;

    // Close a cut message, now or when a credit comes
    if (cut || abort_pending) begin
      slot_busy  = 1'b1;
      beat_valid = send_ok;
      beat_eop   = 1'b1;
      beat_abort = 1'b1;
      abort_next = !send_ok;
      if (cut) begin
        state_next = state == FRAME_FLUSH ? FRAME_IDLE : FRAME_SKIP;
      end
    end else if (message_valid && !message_open && send_ok) begin
      slot_busy    = 1'b1;
      beat_valid   = 1'b1;
      beat_source  = SOURCE_MESSAGE;
      beat_sop     = 1'b1;
      beat_eop     = 1'b1;
      beat_kind    = TX_KIND_CONTROL;
      message_take = 1'b1;
    end

    if (!cut) begin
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
                  beat_valid    = 1'b1;
                  beat_source   = SOURCE_HEADER;
                  beat_sop      = 1'b1;
                  beat_kind     = TX_KIND_COMMAND;
                  kind_next     = TX_KIND_COMMAND;
                  command_start = 1'b1;
                  state_next    = FRAME_BODY;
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

        FRAME_BODY: begin
          if (stg_rd_valid && !slot_busy && send_ok) begin
            beat_valid   = 1'b1;
            beat_source  = SOURCE_RING;
            egr_rd_ready = 1'b1;
            if (stg_rd_eop) begin
              beat_eop     = 1'b1;
              beat_bytes   = {stg_rd_words + 2'd1, 2'b00};
              beat_abort   = stg_rd_bad;
              command_done = kind == TX_KIND_COMMAND && !stg_rd_bad;
              state_next   = FRAME_IDLE;
            end
          end
        end

        // Payload beat k joins the upper half of frame beat k+1 with
        // the lower half of frame beat k+2.
        FRAME_DATA: begin
          if (stg_rd_valid && !slot_busy && send_ok) begin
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

  // Drained once the cut message has its abort beat and the ring holds
  // no COMMAND or DATA frame. A resume waits for it, because COMMAND and
  // DATA frames are discarded only while stopped.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state         <= FRAME_IDLE;
      kind          <= TX_KIND_FRAME;
      abort_pending <= 1'b0;
      stop_q        <= 1'b0;
      egr_cmd_sent  <= 1'b0;
      egr_drained   <= 1'b0;
    end else begin
      state         <= state_next;
      kind          <= kind_next;
      abort_pending <= abort_next;
      stop_q        <= sts_stop;
      egr_cmd_sent  <= command_done;
      egr_drained   <= stg_accel_none && !abort_next;
    end
    save      <= save_next;
    flush_bad <= flush_bad_next;
    if (command_start) begin
      command_ctx <= stg_rd_header[7:0];
    end
  end

  // The next command header can start in the pulse cycle at the
  // earliest, so the context register still holds the right value.
  assign egr_cmd_ctx = command_ctx;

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

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      credit_pulse <= 1'b0;
      credits      <= '0;
    end else begin
      credit_pulse <= wan_tx_credit;
      credits      <= credits + 12'(credit_pulse) - 12'(beat_valid);
    end
  end

  // -----------------------------------------------------------
  // Output register and skid buffer
  // -----------------------------------------------------------

  wan_beat_t  skid [2];
  logic       skid_head;
  logic [1:0] skid_count;
  logic       out_load;
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] skid_count_next;
  wan_beat_t  out_beat;

  // wan_tx_ready reaches only these enables. Room is registered, and
  // the two entries take the beats made while it catches up.
  assign out_load        = !wan_tx_valid || wan_tx_ready;
  assign skid_pop        = out_load && skid_count != 2'd0;
  assign skid_push       = beat_valid && !(out_load && skid_count == 2'd0);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign out_beat        = skid_count != 2'd0 ? skid[skid_head] : beat;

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
      if (out_load) begin
        wan_tx_valid <= skid_count != 2'd0 || beat_valid;
        wan_tx_sop   <= out_beat.sop;
        wan_tx_eop   <= out_beat.eop;
        wan_tx_bytes <= out_beat.bytes;
        wan_tx_kind  <= out_beat.kind;
        wan_tx_abort <= out_beat.aborted;
      end
      skid_head  <= skid_head ^ skid_pop;
      skid_count <= skid_count_next;
      room       <= skid_count_next < 2'd2;
    end
    if (out_load) begin
      wan_tx_data <= out_beat.data;
    end
    if (skid_push) begin
      skid[skid_head ^ skid_count[0]] <= beat;
    end
  end

endmodule
