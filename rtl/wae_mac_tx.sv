// =============================================================
// wae_mac_tx.sv    westbound merge onto the MAC transmit stream
// =============================================================

module wae_mac_tx (
  input  logic         clk,
  input  logic         rst_n,

  // Local frames from the splitter
  input  logic         spl_tx_valid,
  input  logic [127:0] spl_tx_data,
  input  logic [15:0]  spl_tx_keep,
  input  logic         spl_tx_last,
  input  logic         spl_tx_port,
  output logic         mtx_spl_ready,

  // Relayed frames from the status handler
  input  logic         sts_tx_valid,
  input  logic [127:0] sts_tx_data,
  input  logic [15:0]  sts_tx_keep,
  input  logic         sts_tx_last,
  input  logic         sts_tx_port,
  output logic         mtx_sts_ready,

  // MAC transmit
  output logic [127:0] mac_tx_tdata,
  output logic [15:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic [1:0]   mac_tx_tuser,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready
);

  // -----------------------------------------------------------
  // Declarations
  // -----------------------------------------------------------

  // Beat layout: {port, last, keep, data}
  localparam int BEAT = 146;
  localparam int SPL  = 0;
  localparam int STS  = 1;

  logic            reset_q;

  logic [1:0]      src_valid;
  logic [BEAT-1:0] src_beat [2];

  logic [1:0]      ready_q;
  logic [1:0]      count_q [2];
  logic [1:0]      count_next [2];
  logic [1:0]      write_q;
  logic [1:0]      read_q;
  logic [BEAT-1:0] slot_q [2][2];
  logic [BEAT-1:0] head_beat [2];
  logic [1:0]      arrive;
  logic [1:0]      head_valid;
  logic [1:0]      take;

  logic            locked_q;
  logic            owner_q;
  logic            select;
  logic            pick;
  logic [BEAT-1:0] pick_beat;

  logic            out_valid_q;
  logic [127:0]    out_data_q;
  logic [15:0]     out_keep_q;
  logic            out_last_q;
  logic            out_port_q;
  logic            out_load;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign src_valid[SPL] = spl_tx_valid;
  assign src_valid[STS] = sts_tx_valid;
  assign src_beat[SPL]  = {spl_tx_port, spl_tx_last, spl_tx_keep, spl_tx_data};
  assign src_beat[STS]  = {sts_tx_port, sts_tx_last, sts_tx_keep, sts_tx_data};

  assign mtx_spl_ready = ready_q[SPL];
  assign mtx_sts_ready = ready_q[STS];

  // -----------------------------------------------------------
  // Input skid buffers, two entries a source
  // -----------------------------------------------------------

  // The ready registers look at this cycle's take, so a source that is
  // drained every cycle keeps its ready high.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arrive[s]     = src_valid[s] & ready_q[s];
      head_valid[s] = count_q[s] != 2'd0;
      head_beat[s]  = slot_q[s][read_q[s]];
      count_next[s] = count_q[s] + {1'b0, arrive[s]} - {1'b0, take[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset_q) begin
        count_q[s] <= 2'd0;
        ready_q[s] <= 1'b0;
        write_q[s] <= 1'b0;
        read_q[s]  <= 1'b0;
      end else begin
        count_q[s] <= count_next[s];
        ready_q[s] <= count_next[s] != 2'd2;
        write_q[s] <= write_q[s] ^ arrive[s];
        read_q[s]  <= read_q[s] ^ take[s];
      end
    end
  end

  // While ready is high the write slot is free, so it takes the source's
  // beat whether or not it is valid, and mac_tx_tready reaches no slot.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (ready_q[s]) begin
        slot_q[s][write_q[s]] <= src_beat[s];
      end
    end
  end

  // -----------------------------------------------------------
  // Merge at frame boundaries
  // -----------------------------------------------------------

  // Inside a frame the owner keeps the stream. Between frames the other
  // source goes first when it has a beat waiting.
  assign out_load  = !out_valid_q || mac_tx_tready;
  assign select    = locked_q ? owner_q : (head_valid[!owner_q] ? !owner_q : owner_q);
  assign pick      = head_valid[select];
  assign pick_beat = head_beat[select];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      take[s] = pick && out_load && (select == s[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      locked_q <= 1'b0;
      owner_q  <= 1'b0;
    end else if (pick && out_load) begin
      locked_q <= !pick_beat[144];
      owner_q  <= select;
    end
  end

  // -----------------------------------------------------------
  // Output register
  // -----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      out_valid_q <= 1'b0;
      out_keep_q  <= '0;
      out_last_q  <= 1'b0;
      out_port_q  <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= pick;
      if (pick) begin
        out_keep_q <= pick_beat[143:128];
        out_last_q <= pick_beat[144];
        out_port_q <= pick_beat[145];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && pick) begin
      out_data_q <= pick_beat[127:0];
    end
  end

  assign mac_tx_tvalid = out_valid_q;
  assign mac_tx_tdata  = out_data_q;
  assign mac_tx_tkeep  = out_keep_q;
  assign mac_tx_tlast  = out_last_q;
  assign mac_tx_tuser  = {1'b0, out_port_q};

endmodule
