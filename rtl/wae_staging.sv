// =============================================================
// wae_staging.sv    eastbound staging ring and frame queue
// =============================================================

module wae_staging
  import wae_pkg::*;
(
  input  logic         scan_en,
  input  logic         clk,
  input  logic         rst_n,

  // Beats from the ingress
  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [1:0]   ing_words,
  input  logic         ing_bad,
  input  logic         ing_port,
  output logic         stg_room,

  // Frame classes from the splitter
  input  logic         spl_cls_valid,
  input  logic [1:0]   spl_cls_kind,
  input  logic [127:0] spl_cls_header,

  // Beats to the egress
  output logic         stg_rd_valid,
  output logic [127:0] stg_rd_data,
  output logic         stg_rd_eop,
  output logic [1:0]   stg_rd_words,
  output logic         stg_rd_bad,
  output logic         stg_rd_port,
  output logic [1:0]   stg_rd_kind,
  output logic [127:0] stg_rd_header,
  output logic         stg_rd_next_valid,
  output logic [63:0]  stg_rd_next_upper,
  output logic         stg_rd_next_eop,
  output logic [1:0]   stg_rd_next_words,
  output logic         stg_rd_next_bad,
  input  logic         egr_rd_ready,
  input  logic         egr_rd_next,
  output logic         stg_accel_none
);

  // -----------------------------------------------------------
  // Sizes
  // -----------------------------------------------------------

  localparam int BANKS        = 8;
  localparam int RING_BITS    = 11;
  localparam int FRAMES       = 32;
  localparam int FRAME_BITS   = 5;
  localparam int QUEUE_BEATS  = 4;
  localparam int READ_SLOTS   = QUEUE_BEATS + 1;

  // Room falls while 16 beats and 5 frame starts still fit, which
  // covers the room register, the ingress ready register and the
  // ingress pipeline at one beat a cycle.
  localparam int BEAT_MARGIN  = 16;
  localparam int FRAME_MARGIN = 5;

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic [1:0] words;
    logic       bad;
    logic       port;
  } beat_side_t;

  // -----------------------------------------------------------
  // Reset
  // -----------------------------------------------------------

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // -----------------------------------------------------------
  // Ring and frame pointers
  // -----------------------------------------------------------

  logic [RING_BITS:0]  write_ptr;
  logic [RING_BITS:0]  read_ptr;
  logic [FRAME_BITS:0] alloc_ptr;
  logic [FRAME_BITS:0] class_ptr;
  logic [FRAME_BITS:0] read_frame;
  logic [FRAME_BITS:0] egress_frame;
  logic                read_first;
  logic [2:0]          read_slots;

  // -----------------------------------------------------------
  // Frame descriptors
  // -----------------------------------------------------------

  logic [RING_BITS-1:0] desc_end    [FRAMES];
  logic                 desc_closed [FRAMES];
  logic [1:0]           desc_words  [FRAMES];
  logic                 desc_bad    [FRAMES];
  logic                 desc_port   [FRAMES];
  logic [1:0]           class_kind  [FRAMES];
  logic [127:0]         class_header[FRAMES];

  logic [FRAME_BITS-1:0] open_entry;
  logic [FRAME_BITS-1:0] end_entry;

  assign open_entry = alloc_ptr[FRAME_BITS-1:0];
  assign end_entry  = ing_sop ? open_entry : open_entry - 1'b1;

  // Boundaries from the ingress
  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAMES; i++) begin
      if (ing_valid && ing_sop && open_entry == FRAME_BITS'(i)) begin
        desc_port[i]   <= ing_port;
        desc_closed[i] <= 1'b0;
      end
      if (ing_valid && ing_eop && end_entry == FRAME_BITS'(i)) begin
        desc_closed[i] <= 1'b1;
        desc_end[i]    <= write_ptr[RING_BITS-1:0];
        desc_words[i]  <= ing_words;
        desc_bad[i]    <= ing_bad;
      end
    end
  end

  // Classes from the splitter, one gated entry each
  for (genvar i = 0; i < FRAMES; i++) begin : g_class
    logic         entry_clk;
    logic [1:0]   entry_kind;
    logic [127:0] entry_header;

    wae_clock_gate u_gate (
      .clk         (clk),
      .enable      (spl_cls_valid && class_ptr[FRAME_BITS-1:0] == FRAME_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_kind   <= spl_cls_kind;
      entry_header <= spl_cls_header;
    end

    assign class_kind[i]   = entry_kind;
    assign class_header[i] = entry_header;
  end

  // -----------------------------------------------------------
  // Write and read requests
  // -----------------------------------------------------------

  logic [2:0] write_bank;
  logic [2:0] read_bank;
  logic       ring_ready;
  logic       bank_clash;
  logic       read_issue;

  logic [FRAME_BITS-1:0] read_entry;
  logic                  read_last;
  beat_side_t            issue_side;

  assign write_bank = write_ptr[2:0];
  assign read_bank  = read_ptr[2:0];
  assign ring_ready = read_ptr != write_ptr;

  // The write never waits. A read on the written bank slips a cycle,
  // after which the two pointers sit on different banks.
  assign bank_clash = ing_valid && write_bank == read_bank;
  assign read_issue = ring_ready && !bank_clash && read_slots < 3'(READ_SLOTS);

  assign read_entry = read_frame[FRAME_BITS-1:0];
  assign read_last  = desc_closed[read_entry] && desc_end[read_entry] == read_ptr[RING_BITS-1:0];

  assign issue_side.sop   = read_first;
  assign issue_side.eop   = read_last;
  assign issue_side.words = desc_words[read_entry];
  assign issue_side.bad   = desc_bad[read_entry];
  assign issue_side.port  = desc_port[read_entry];

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_ptr <= '0;
      alloc_ptr <= '0;
    end else if (ing_valid) begin
      write_ptr <= write_ptr + 1'b1;
      if (ing_sop) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      read_ptr   <= '0;
      read_frame <= '0;
      read_first <= 1'b1;
    end else if (read_issue) begin
      read_ptr   <= read_ptr + 1'b1;
      read_first <= read_last;
      if (read_last) begin
        read_frame <= read_frame + 1'b1;
      end
    end
  end

  // -----------------------------------------------------------
  // Bank row
  // -----------------------------------------------------------

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_addr  [BANKS];
  logic [127:0]     bank_wdata;
  logic [127:0]     bank_rdata [BANKS];

  // Bank inputs come straight from these registers
  always_ff @(posedge clk) begin
    bank_wdata <= ing_data;
    for (int b = 0; b < BANKS; b++) begin
      if (ing_valid && write_bank == 3'(b)) begin
        bank_addr[b] <= write_ptr[RING_BITS-1:3];
      end else begin
        bank_addr[b] <= read_ptr[RING_BITS-1:3];
      end
    end
    if (!reset_q) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[b]  <= ing_valid && write_bank == 3'(b);
        bank_enable[b] <= (ing_valid && write_bank == 3'(b)) || (read_issue && read_bank == 3'(b));
      end
    end
  end

  wae_sram_256x128 u_bank_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[0])
  );

  wae_sram_256x128 u_bank_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[1])
  );

  wae_sram_256x128 u_bank_2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[2]),
    .write       (bank_write[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[2])
  );

  wae_sram_256x128 u_bank_3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[3]),
    .write       (bank_write[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[3])
  );

  wae_sram_256x128 u_bank_4 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[4]),
    .write       (bank_write[4]),
    .addr        (bank_addr[4]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[4])
  );

  wae_sram_256x128 u_bank_5 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[5]),
    .write       (bank_write[5]),
    .addr        (bank_addr[5]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[5])
  );

  wae_sram_256x128 u_bank_6 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[6]),
    .write       (bank_write[6]),
    .addr        (bank_addr[6]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[6])
  );

  wae_sram_256x128 u_bank_7 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[7]),
    .write       (bank_write[7]),
    .addr        (bank_addr[7]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[7])
  );

  // -----------------------------------------------------------
  // Read pipeline and mux register
  // -----------------------------------------------------------

  logic       bank_valid;
  logic [2:0] bank_select;
  beat_side_t bank_side;
  logic       word_valid;
  logic [2:0] word_select;
  beat_side_t word_side;

  logic         mux_valid;
  logic [127:0] mux_data;
  beat_side_t   mux_side;

  always_ff @(posedge clk) begin
    bank_select <= read_bank;
    bank_side   <= issue_side;
    word_select <= bank_select;
    word_side   <= bank_side;
    if (!reset_q) begin
      bank_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      bank_valid <= read_issue;
      word_valid <= bank_valid;
    end
  end

  // Read data is only valid in the cycle after the access, so the
  // register loads exactly then and holds otherwise.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      mux_data <= bank_rdata[word_select];
      mux_side <= word_side;
    end
  end

  // -----------------------------------------------------------
  // Beat queue
  // -----------------------------------------------------------

  logic [127:0] queue_data [QUEUE_BEATS];
  beat_side_t   queue_side [QUEUE_BEATS];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;

  logic [1:0] take_count;
  logic       mux_taken;
  logic [1:0] queue_pops;
  logic [2:0] queue_left;
  logic       mux_push;
  logic [1:0] queue_second;

  // The egress takes up to two beats a cycle, from the queue first
  // and then from the mux register.
  assign take_count = 2'(egr_rd_ready) + 2'(egr_rd_next);
  assign mux_taken  = 3'(take_count) > queue_count;
  assign queue_pops = mux_taken ? queue_count[1:0] : take_count;
  assign queue_left = queue_count - 3'(queue_pops);
  assign mux_push   = mux_valid && !mux_taken && queue_left != 3'(QUEUE_BEATS);

  // At most five beats are in flight, so the mux register only has to
  // hold its beat while no new read word arrives.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      mux_valid   <= 1'b0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      read_slots  <= '0;
    end else begin
      mux_valid   <= word_valid || (mux_valid && !mux_taken && !mux_push);
      queue_head  <= queue_head + queue_pops;
      queue_tail  <= queue_tail + 2'(mux_push);
      queue_count <= queue_left + 3'(mux_push);
      read_slots  <= read_slots + 3'(read_issue) - 3'(take_count);
    end
  end

  always_ff @(posedge clk) begin
    if (mux_push) begin
      queue_data[queue_tail] <= mux_data;
      queue_side[queue_tail] <= mux_side;
    end
  end

  // -----------------------------------------------------------
  // Egress view
  // -----------------------------------------------------------

  logic       head_in_queue;
  logic       next_in_queue;
  beat_side_t head_side;
  logic       class_ready;
  logic       head_taken_first;

  assign head_in_queue = queue_count != 3'd0;
  assign next_in_queue = queue_count > 3'd1;
  assign queue_second  = queue_head + 1'b1;

  assign stg_rd_data = head_in_queue ? queue_data[queue_head] : mux_data;
  assign head_side   = head_in_queue ? queue_side[queue_head] : mux_side;

  // A frame's first beat waits for its class
  assign class_ready  = class_ptr != egress_frame;
  assign stg_rd_valid = (head_in_queue || mux_valid) && (!head_side.sop || class_ready);
  assign stg_rd_eop   = head_side.eop;
  assign stg_rd_words = head_side.words;
  assign stg_rd_bad   = head_side.bad;
  assign stg_rd_port  = head_side.port;

  assign head_taken_first = egr_rd_ready && head_side.sop;

  assign stg_rd_kind   = class_kind[egress_frame[FRAME_BITS-1:0]];
  assign stg_rd_header = class_header[egress_frame[FRAME_BITS-1:0]];

  assign stg_rd_next_valid = next_in_queue || (queue_count == 3'd1 && mux_valid);
  assign stg_rd_next_upper = next_in_queue ? queue_data[queue_second][127:64] : mux_data[127:64];
  assign stg_rd_next_eop   = next_in_queue ? queue_side[queue_second].eop : mux_side.eop;
  assign stg_rd_next_words = next_in_queue ? queue_side[queue_second].words : mux_side.words;
  assign stg_rd_next_bad   = next_in_queue ? queue_side[queue_second].bad : mux_side.bad;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      class_ptr    <= '0;
      egress_frame <= '0;
    end else begin
      class_ptr    <= class_ptr + (FRAME_BITS + 1)'(spl_cls_valid);
      egress_frame <= egress_frame + (FRAME_BITS + 1)'(head_taken_first);
    end
  end

  // -----------------------------------------------------------
  // COMMAND and DATA frames not yet taken by the egress
  // -----------------------------------------------------------

  // Both events are registered ahead of the count, off the egress's ready
  // path. The lag is harmless, because no COMMAND or DATA class is made
  // once the failure walk has answered every context.
  logic                accel_added_q;
  logic                accel_taken_q;
  logic [FRAME_BITS:0] accel_count_q;
  logic [FRAME_BITS:0] accel_count_next;
  logic                accel_none_q;

  assign accel_count_next = accel_count_q + (FRAME_BITS + 1)'(accel_added_q) - (FRAME_BITS + 1)'(accel_taken_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      accel_added_q <= 1'b0;
      accel_taken_q <= 1'b0;
      accel_count_q <= '0;
      accel_none_q  <= 1'b0;
    end else begin
      accel_added_q <= spl_cls_valid && (spl_cls_kind == CLASS_COMMAND || spl_cls_kind == CLASS_DATA);
      accel_taken_q <= head_taken_first && (stg_rd_kind == CLASS_COMMAND || stg_rd_kind == CLASS_DATA);
      accel_count_q <= accel_count_next;
      accel_none_q  <= accel_count_next == '0;
    end
  end

  assign stg_accel_none = accel_none_q;

  // -----------------------------------------------------------
  // Room toward the ingress
  // -----------------------------------------------------------

  logic [RING_BITS:0]  ring_used;
  logic [FRAME_BITS:0] frames_read;
  logic [FRAME_BITS:0] frames_egress;

  assign ring_used     = write_ptr - read_ptr;
  assign frames_read   = alloc_ptr - read_frame;
  assign frames_egress = alloc_ptr - egress_frame;

  // A descriptor stays in use until both the reader has passed its
  // last beat and the egress has taken its first.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stg_room <= 1'b0;
    end else begin
      stg_room <= ring_used <= (RING_BITS + 1)'(RING_BEATS - BEAT_MARGIN)
               && frames_read <= (FRAME_BITS + 1)'(FRAMES - FRAME_MARGIN)
               && frames_egress <= (FRAME_BITS + 1)'(FRAMES - FRAME_MARGIN);
    end
  end

endmodule
