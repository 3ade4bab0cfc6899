// =============================================================
// wae_ingress.sv    MAC receive port, CRC check and header fields
// =============================================================

module wae_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // MAC receive
  input  logic [127:0] mac_rx_tdata,
  input  logic [15:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic [1:0]   mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  output logic         mac_link_up,

  // Beats to staging and splitter
  input  logic         stg_room,
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic         ing_sop,
  output logic         ing_eop,
  output logic [1:0]   ing_words,
  output logic         ing_bad,
  output logic         ing_port,

  // Beat 0 fields
  output logic         ing_hdr_valid,
  output logic         ing_hdr_last,
  output logic [7:0]   ing_hdr_rctl,
  output logic [23:0]  ing_hdr_did,
  output logic [23:0]  ing_hdr_sid,
  output logic [7:0]   ing_hdr_type,
  output logic         ing_hdr_port,

  // Beat 1 fields
  output logic         ing_ids_valid,
  output logic         ing_ids_last,
  output logic [15:0]  ing_ids_oxid,
  output logic [15:0]  ing_ids_rxid,
  output logic [31:0]  ing_ids_param,
  output logic [13:0]  ing_ids_lun,

  // FCP_CMND fields, at the last beat of a frame of three beats or more
  output logic         ing_cmd_valid,
  output logic         ing_cmd_full,
  output logic         ing_cmd_long,
  output logic         ing_cmd_write,
  output logic [31:0]  ing_cmd_dl,

  // Configuration bus
  input  logic         cbus_valid,
  input  logic         cbus_write,
  input  logic [15:0]  cbus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cbus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cbus_ack,
  output logic [31:0]  cbus_rdata
);

  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // -----------------------------------------------------------
  // Reset, link and ready
  // -----------------------------------------------------------

  logic reset_q;
  logic settle_q;
  logic link_q;
  logic ready_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Link and ready rise together, two cycles after the reset ends
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      settle_q <= 1'b0;
      link_q   <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      settle_q <= 1'b1;
      link_q   <= settle_q;
      ready_q  <= settle_q & stg_room;
    end
  end

  assign mac_link_up   = link_q;
  assign mac_rx_tready = ready_q;

  // -----------------------------------------------------------
  // Port register
  // -----------------------------------------------------------

  logic         accept;
  logic [4:0]   beat_q;
  logic         rx_valid_q;
  logic [127:0] rx_data_q;
  logic [15:0]  rx_keep_q;
  logic         rx_sop_q;
  logic         rx_eop_q;
  logic [1:0]   rx_user_q;
  logic [1:0]   rx_words;

  assign accept = mac_rx_tvalid & ready_q;

  // Beat number within the frame, held at 31 past the longest command
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      beat_q <= '0;
    end else if (accept) begin
      if (mac_rx_tlast) begin
        beat_q <= '0;
      end else if (beat_q != 5'd31) begin
        beat_q <= beat_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rx_data_q <= mac_rx_tdata;
      rx_keep_q <= mac_rx_tkeep;
      rx_sop_q  <= beat_q == 5'd0;
      rx_eop_q  <= mac_rx_tlast;
      rx_user_q <= mac_rx_tuser;
    end
  end

  // Valid words of the beat in the port register
  always_comb begin
    if (rx_keep_q[12]) begin
      rx_words = 2'd3;
    end else if (rx_keep_q[8]) begin
      rx_words = 2'd2;
    end else if (rx_keep_q[4]) begin
      rx_words = 2'd1;
    end else begin
      rx_words = 2'd0;
    end
  end

  // -----------------------------------------------------------
  // Header fields, loaded from the port as each beat arrives
  // -----------------------------------------------------------

  logic        hdr_valid_q;
  logic        hdr_last_q;
  logic [7:0]  hdr_rctl_q;
  logic [23:0] hdr_did_q;
  logic [23:0] hdr_sid_q;
  logic [7:0]  hdr_type_q;
  logic        hdr_port_q;
  logic        ids_valid_q;
  logic        ids_last_q;
  logic [15:0] ids_oxid_q;
  logic [15:0] ids_rxid_q;
  logic [31:0] ids_param_q;
  logic [13:0] ids_lun_q;
  logic        cmd_valid_q;
  logic        cmd_crc_beat_q;
  logic        cmd_long_q;
  logic        cmd_write_q;
  logic        cmd_read_q;
  logic [5:0]  cmd_cdb_words_q;
  logic        rx_dl_q;
  logic [31:0] dl_held_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      hdr_valid_q <= 1'b0;
      ids_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      hdr_valid_q <= accept & (beat_q == 5'd0);
      ids_valid_q <= accept & (beat_q == 5'd1);
      cmd_valid_q <= accept & mac_rx_tlast & (beat_q >= 5'd2);
    end
  end

  // Beat 0: R_CTL, D_ID, S_ID, TYPE
  always_ff @(posedge clk) begin
    if (accept & (beat_q == 5'd0)) begin
      hdr_last_q <= mac_rx_tlast;
      hdr_rctl_q <= mac_rx_tdata[7:0];
      hdr_did_q  <= {mac_rx_tdata[15:8], mac_rx_tdata[23:16], mac_rx_tdata[31:24]};
      hdr_sid_q  <= {mac_rx_tdata[47:40], mac_rx_tdata[55:48], mac_rx_tdata[63:56]};
      hdr_type_q <= mac_rx_tdata[71:64];
      hdr_port_q <= mac_rx_tuser[0];
    end
  end

  // Beat 1: OX_ID, RX_ID, PARAMETER and the first LUN level
  always_ff @(posedge clk) begin
    if (accept & (beat_q == 5'd1)) begin
      ids_last_q  <= mac_rx_tlast;
      ids_oxid_q  <= {mac_rx_tdata[7:0], mac_rx_tdata[15:8]};
      ids_rxid_q  <= {mac_rx_tdata[23:16], mac_rx_tdata[31:24]};
      ids_param_q <= {mac_rx_tdata[39:32], mac_rx_tdata[47:40], mac_rx_tdata[55:48], mac_rx_tdata[63:56]};
      ids_lun_q   <= {mac_rx_tdata[69:64], mac_rx_tdata[79:72]};
    end
  end

  // Beat 2: WRDATA, RDDATA and the additional CDB length in FCP_CNTL
  always_ff @(posedge clk) begin
    if (accept & (beat_q == 5'd2)) begin
      cmd_write_q     <= mac_rx_tdata[24];
      cmd_read_q      <= mac_rx_tdata[25];
      cmd_cdb_words_q <= mac_rx_tdata[31:26];
    end
  end

  // Additional CDB words move FCP_DL and the CRC back, to words 13 + L and
  // 14 + L of the frame
  logic [6:0]  dl_word;
  logic [6:0]  crc_word;
  logic [31:0] dl_data;

  assign dl_word  = 7'd13 + {1'b0, cmd_cdb_words_q};
  assign crc_word = 7'd14 + {1'b0, cmd_cdb_words_q};

  // Last beat: the command is judged on the port register's copy in the
  // cycle of ing_cmd_valid, so that no logic stands between mac_rx and a
  // register
  always_ff @(posedge clk) begin
    if (accept & mac_rx_tlast & (beat_q >= 5'd2)) begin
      cmd_long_q     <= beat_q >= 5'd3;
      cmd_crc_beat_q <= beat_q == crc_word[6:2];
    end
  end

  // FCP_DL, taken from the port register's copy of its beat. It is passed
  // on at once when that beat is the last, and held otherwise.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      rx_dl_q <= 1'b0;
    end else begin
      rx_dl_q <= accept & (beat_q == dl_word[6:2]);
    end
  end

  always_comb begin
    case (dl_word[1:0])
      2'd0:    dl_data = {rx_data_q[7:0], rx_data_q[15:8], rx_data_q[23:16], rx_data_q[31:24]};
      2'd1:    dl_data = {rx_data_q[39:32], rx_data_q[47:40], rx_data_q[55:48], rx_data_q[63:56]};
      2'd2:    dl_data = {rx_data_q[71:64], rx_data_q[79:72], rx_data_q[87:80], rx_data_q[95:88]};
      default: dl_data = {rx_data_q[103:96], rx_data_q[111:104], rx_data_q[119:112], rx_data_q[127:120]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rx_dl_q) begin
      dl_held_q <= dl_data;
    end
  end

  assign ing_hdr_valid = hdr_valid_q;
  assign ing_hdr_last  = hdr_last_q;
  assign ing_hdr_rctl  = hdr_rctl_q;
  assign ing_hdr_did   = hdr_did_q;
  assign ing_hdr_sid   = hdr_sid_q;
  assign ing_hdr_type  = hdr_type_q;
  assign ing_hdr_port  = hdr_port_q;
  assign ing_ids_valid = ids_valid_q;
  assign ing_ids_last  = ids_last_q;
  assign ing_ids_oxid  = ids_oxid_q;
  assign ing_ids_rxid  = ids_rxid_q;
  assign ing_ids_param = ids_param_q;
  assign ing_ids_lun   = ids_lun_q;
  assign ing_cmd_valid = cmd_valid_q;
  assign ing_cmd_full  = cmd_crc_beat_q & (rx_words == crc_word[1:0]) & !cmd_read_q;
  assign ing_cmd_long  = cmd_long_q;
  assign ing_cmd_write = cmd_write_q;
  assign ing_cmd_dl    = rx_dl_q ? dl_data : dl_held_q;

  // -----------------------------------------------------------
  // CRC check
  // -----------------------------------------------------------

  logic [127:0] rx_masked;
  logic [31:0]  rx_crc;
  logic [31:0]  residue_12;
  logic [31:0]  residue_8;
  logic [31:0]  residue_4;
  logic [31:0]  rx_residue;
  logic [31:0]  crc_q;
  logic [31:0]  crc_base;
  logic [31:0]  crc_shifted;
  logic [31:0]  crc_next;
  logic         crc_good;
  logic         port_q;
  logic         rx_port;

  for (genvar k = 0; k < 16; k++) begin : g_mask
    assign rx_masked[8*k+7:8*k] = rx_data_q[8*k+7:8*k] & {8{rx_keep_q[k]}};
  end

  wae_crc32_data #(.WIDTH(128)) u_crc_data (
    .data (rx_masked),
    .crc  (rx_crc)
  );

  assign crc_base = rx_sop_q ? CRC_INIT : crc_q;

  wae_crc32_advance #(.BITS(128)) u_crc_advance (
    .crc_in  (crc_base),
    .crc_out (crc_shifted)
  );

  assign crc_next = crc_shifted ^ rx_crc;

  always_ff @(posedge clk) begin
    if (rx_valid_q) begin
      crc_q <= crc_next;
    end
  end

  // A short last beat is checked with its empty words as zeros behind the
  // CRC field, so the good residue moves on by those zero bits.
  wae_crc32_advance #(.BITS(32)) u_residue_12 (
    .crc_in  (CRC_RESIDUE),
    .crc_out (residue_12)
  );

  wae_crc32_advance #(.BITS(64)) u_residue_8 (
    .crc_in  (CRC_RESIDUE),
    .crc_out (residue_8)
  );

  wae_crc32_advance #(.BITS(96)) u_residue_4 (
    .crc_in  (CRC_RESIDUE),
    .crc_out (residue_4)
  );

  always_comb begin
    case (rx_words)
      2'd0:    rx_residue = residue_4;
      2'd1:    rx_residue = residue_8;
      2'd2:    rx_residue = residue_12;
      default: rx_residue = CRC_RESIDUE;
    endcase
  end

  assign crc_good = crc_next == rx_residue;

  // Port of the frame's first beat
  assign rx_port = rx_sop_q ? rx_user_q[0] : port_q;

  always_ff @(posedge clk) begin
    if (rx_valid_q) begin
      port_q <= rx_port;
    end
  end

  // -----------------------------------------------------------
  // Beat stream
  // -----------------------------------------------------------

  logic         ing_valid_q;
  logic [127:0] ing_data_q;
  logic         ing_sop_q;
  logic         ing_eop_q;
  logic [1:0]   ing_words_q;
  logic         ing_bad_q;
  logic         ing_port_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ing_valid_q <= 1'b0;
      ing_sop_q   <= 1'b0;
      ing_eop_q   <= 1'b0;
      ing_bad_q   <= 1'b0;
    end else begin
      ing_valid_q <= rx_valid_q;
      ing_sop_q   <= rx_valid_q & rx_sop_q;
      ing_eop_q   <= rx_valid_q & rx_eop_q;
      ing_bad_q   <= rx_valid_q & rx_eop_q & (rx_user_q[1] | !crc_good);
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid_q) begin
      ing_data_q  <= rx_data_q;
      ing_words_q <= rx_words;
      ing_port_q  <= rx_port;
    end
  end

  assign ing_valid = ing_valid_q;
  assign ing_data  = ing_data_q;
  assign ing_sop   = ing_sop_q;
  assign ing_eop   = ing_eop_q;
  assign ing_words = ing_words_q;
  assign ing_bad   = ing_bad_q;
  assign ing_port  = ing_port_q;

  // -----------------------------------------------------------
  // Counters and configuration bus
  // -----------------------------------------------------------

  logic [31:0] frames_q;
  logic [15:0] crc_errors_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      frames_q     <= '0;
      crc_errors_q <= '0;
    end else if (ing_eop_q) begin
      frames_q <= frames_q + 32'd1;
      if (ing_bad_q & (crc_errors_q != 16'hFFFF)) begin
        crc_errors_q <= crc_errors_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= cbus_valid;
      rdata_q <= '0;
      if (cbus_valid & !cbus_write) begin
        if (cbus_addr == 16'h0300) begin
          rdata_q <= frames_q;
        end else if (cbus_addr == 16'h0304) begin
          rdata_q <= {16'h0, crc_errors_q};
        end
      end
    end
  end

  assign cbus_ack   = ack_q;
  assign cbus_rdata = rdata_q;

endmodule
