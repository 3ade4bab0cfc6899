// =============================================================
// wae.sv    write-acceleration engine top level
// =============================================================

module wae
  import wae_pkg::*;
(
  // Clock, reset and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         core_cfg_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // MAC receive
  input  logic [127:0] mac_rx_tdata,
  input  logic [15:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic [1:0]   mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,

  // MAC transmit
  output logic [127:0] mac_tx_tdata,
  output logic [15:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic [1:0]   mac_tx_tuser,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,

  output logic         mac_link_up,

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

  // WAN receive
  input  logic         wan_rx_valid,
  output logic         wan_rx_ready,
  input  logic [127:0] wan_rx_data,
  input  logic         wan_rx_sop,
  input  logic         wan_rx_eop,
  input  logic [3:0]   wan_rx_bytes,
  input  logic [1:0]   wan_rx_kind,

  output logic         wan_link_up,

  // AXI4-Lite control
  input  logic         cfg_rst_n,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [15:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq
);

  // -----------------------------------------------------------
  // Clocks and resets
  // -----------------------------------------------------------

  logic cfg_clk;
  logic core_reset_n;
  logic cfg_gate_held;
  logic cfg_reset_n;

  // Chains are stitched after placement
  assign scan_out = '0;

  wae_clocks u_clocks (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_clk        (cfg_clk),
    .core_reset_n   (core_reset_n),
    .cfg_gate_held  (cfg_gate_held),
    .core_cfg_phase (core_cfg_phase)
  );

  // -----------------------------------------------------------
  // Configuration bus in the core domain
  // -----------------------------------------------------------

  logic        cbus_write;
  logic [15:0] cbus_addr;
  logic [31:0] cbus_wdata;
  logic        cbus_valid_ingress;
  logic        cbus_valid_splitter;
  logic        cbus_valid_sequencer;
  logic        cbus_valid_status;
  logic        ing_cbus_ack;
  logic [31:0] ing_cbus_rdata;
  logic        spl_cbus_ack;
  logic [31:0] spl_cbus_rdata;
  logic        seq_cbus_ack;
  logic [31:0] seq_cbus_rdata;
  logic        sts_cbus_ack;
  logic [31:0] sts_cbus_rdata;

  logic        cfg_enable;
  logic [7:0]  cfg_session;
  logic [23:0] cfg_burst;

  // Control unit to bridge, cfg_clk side
  logic        ctl_req_valid;
  logic        ctl_req_write;
  logic [15:0] ctl_req_addr;
  logic [31:0] ctl_req_wdata;
  logic        brg_done;
  logic [31:0] brg_rdata;
  logic        brg_error;
  logic        brg_core_ready;
  logic        brg_failure;
  logic        brg_drained;

  // -----------------------------------------------------------
  // Eastbound path
  // -----------------------------------------------------------

  // Ingress beats
  logic         ing_valid;
  logic [127:0] ing_data;
  logic         ing_sop;
  logic         ing_eop;
  logic [1:0]   ing_words;
  logic         ing_bad;
  logic         ing_port;
  logic         stg_room;

  // Header fields, loaded as beats 0, 1 and 3 arrive
  logic         ing_hdr_valid;
  logic         ing_hdr_last;
  logic [7:0]   ing_hdr_rctl;
  logic [23:0]  ing_hdr_did;
  logic [23:0]  ing_hdr_sid;
  logic [7:0]   ing_hdr_type;
  logic         ing_hdr_port;
  logic         ing_ids_valid;
  logic         ing_ids_last;
  logic [15:0]  ing_ids_oxid;
  logic [15:0]  ing_ids_rxid;
  logic [31:0]  ing_ids_param;
  logic [13:0]  ing_ids_lun;

  // FCP command fields
  logic         ing_cmd_valid;
  logic         ing_cmd_full;
  logic         ing_cmd_long;
  logic         ing_cmd_write;
  logic [31:0]  ing_cmd_dl;

  // Frame classes, one a frame in frame order
  logic         spl_cls_valid;
  logic [1:0]   spl_cls_kind;
  logic [127:0] spl_cls_header;

  // Control messages toward the WAN
  logic         spl_msg_valid;
  logic [127:0] spl_msg_data;
  logic         egr_msg_ready;

  // Commands that left the east port
  logic         egr_cmd_sent;
  logic [7:0]   egr_cmd_ctx;

  // No COMMAND or DATA frame left to send or discard
  logic         stg_accel_none;
  logic         egr_drained;

  // Staging ring to egress
  logic         stg_rd_valid;
  logic [127:0] stg_rd_data;
  logic         stg_rd_eop;
  logic [1:0]   stg_rd_words;
  logic         stg_rd_bad;
  logic         stg_rd_port;
  logic [1:0]   stg_rd_kind;
  logic [127:0] stg_rd_header;
  logic         stg_rd_next_valid;
  logic [63:0]  stg_rd_next_upper;
  logic         stg_rd_next_eop;
  logic [1:0]   stg_rd_next_words;
  logic         stg_rd_next_bad;
  logic         egr_rd_ready;
  logic         egr_rd_next;

  // -----------------------------------------------------------
  // Sequencer requests
  // -----------------------------------------------------------

  logic                  spl_vol_valid;
  logic [8:0]            spl_vol_index;
  logic                  seq_vol_valid;
  logic [33:0]           seq_vol_entry;
  logic                  seq_vol_active;

  logic                  spl_stamp_valid;
  logic [GROUP_BITS-1:0] spl_stamp_group;
  logic [7:0]            spl_stamp_ctx;
  logic                  seq_stamp_valid;
  logic                  seq_stamp_ok;
  logic [7:0]            seq_stamp_ctx;
  logic [GROUP_BITS-1:0] seq_stamp_group;
  logic [63:0]           seq_stamp_number;

  logic                  sts_ack_valid;
  logic [GROUP_BITS-1:0] sts_ack_group;

  // -----------------------------------------------------------
  // Westbound path and status
  // -----------------------------------------------------------

  logic         sts_stop;
  logic         sts_walk_hold;
  logic         sts_drained;
  logic         spl_closed_none;

  // Stamps returned by the failure walk
  logic         spl_release_valid;
  logic [7:0]   spl_release_ctx;

  logic         sts_grant_valid;
  logic [7:0]   sts_grant_ctx;
  logic [31:0]  sts_grant_offset;
  logic [31:0]  sts_grant_length;
  logic         sts_result_valid;
  logic [7:0]   sts_result_ctx;
  logic [1:0]   sts_result_code;
  logic         spl_event_ready;

  logic         sts_tx_valid;
  logic [127:0] sts_tx_data;
  logic [15:0]  sts_tx_keep;
  logic         sts_tx_last;
  logic         sts_tx_port;
  logic         mtx_sts_ready;

  logic         spl_tx_valid;
  logic [127:0] spl_tx_data;
  logic [15:0]  spl_tx_keep;
  logic         spl_tx_last;
  logic         spl_tx_port;
  logic         mtx_spl_ready;

  // -----------------------------------------------------------
  // Units in data-flow order
  // -----------------------------------------------------------

  wae_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tlast   (mac_rx_tlast),
    .mac_rx_tuser   (mac_rx_tuser),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tready  (mac_rx_tready),
    .mac_link_up    (mac_link_up),
    .stg_room       (stg_room),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_words      (ing_words),
    .ing_bad        (ing_bad),
    .ing_port       (ing_port),
    .ing_hdr_valid  (ing_hdr_valid),
    .ing_hdr_last   (ing_hdr_last),
    .ing_hdr_rctl   (ing_hdr_rctl),
    .ing_hdr_did    (ing_hdr_did),
    .ing_hdr_sid    (ing_hdr_sid),
    .ing_hdr_type   (ing_hdr_type),
    .ing_hdr_port   (ing_hdr_port),
    .ing_ids_valid  (ing_ids_valid),
    .ing_ids_last   (ing_ids_last),
    .ing_ids_oxid   (ing_ids_oxid),
    .ing_ids_rxid   (ing_ids_rxid),
    .ing_ids_param  (ing_ids_param),
    .ing_ids_lun    (ing_ids_lun),
    .ing_cmd_valid  (ing_cmd_valid),
    .ing_cmd_full   (ing_cmd_full),
    .ing_cmd_long   (ing_cmd_long),
    .ing_cmd_write  (ing_cmd_write),
    .ing_cmd_dl     (ing_cmd_dl),
    .cbus_valid     (cbus_valid_ingress),
    .cbus_write     (cbus_write),
    .cbus_addr      (cbus_addr),
    .cbus_wdata     (cbus_wdata),
    .cbus_ack       (ing_cbus_ack),
    .cbus_rdata     (ing_cbus_rdata)
  );

  wae_splitter u_splitter (
    .scan_en          (scan_en),
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_enable       (cfg_enable),
    .cfg_session      (cfg_session),
    .cfg_burst        (cfg_burst),
    .ing_bad          (ing_bad),
    .ing_hdr_valid    (ing_hdr_valid),
    .ing_hdr_last     (ing_hdr_last),
    .ing_hdr_rctl     (ing_hdr_rctl),
    .ing_hdr_did      (ing_hdr_did),
    .ing_hdr_sid      (ing_hdr_sid),
    .ing_hdr_type     (ing_hdr_type),
    .ing_hdr_port     (ing_hdr_port),
    .ing_ids_valid    (ing_ids_valid),
    .ing_ids_last     (ing_ids_last),
    .ing_ids_oxid     (ing_ids_oxid),
    .ing_ids_rxid     (ing_ids_rxid),
    .ing_ids_param    (ing_ids_param),
    .ing_ids_lun      (ing_ids_lun),
    .ing_cmd_valid    (ing_cmd_valid),
    .ing_cmd_full     (ing_cmd_full),
    .ing_cmd_long     (ing_cmd_long),
    .ing_cmd_write    (ing_cmd_write),
    .ing_cmd_dl       (ing_cmd_dl),
    .spl_cls_valid    (spl_cls_valid),
    .spl_cls_kind     (spl_cls_kind),
    .spl_cls_header   (spl_cls_header),
    .spl_vol_valid    (spl_vol_valid),
    .spl_vol_index    (spl_vol_index),
    .seq_vol_valid    (seq_vol_valid),
    .seq_vol_entry    (seq_vol_entry),
    .seq_vol_active   (seq_vol_active),
    .spl_stamp_valid  (spl_stamp_valid),
    .spl_stamp_group  (spl_stamp_group),
    .spl_stamp_ctx    (spl_stamp_ctx),
    .seq_stamp_valid  (seq_stamp_valid),
    .seq_stamp_ok     (seq_stamp_ok),
    .seq_stamp_ctx    (seq_stamp_ctx),
    .seq_stamp_group  (seq_stamp_group),
    .seq_stamp_number (seq_stamp_number),
    .sts_stop         (sts_stop),
    .sts_walk_hold    (sts_walk_hold),
    .sts_grant_valid  (sts_grant_valid),
    .sts_grant_ctx    (sts_grant_ctx),
    .sts_grant_offset (sts_grant_offset),
    .sts_grant_length (sts_grant_length),
    .sts_result_valid (sts_result_valid),
    .sts_result_ctx   (sts_result_ctx),
    .sts_result_code  (sts_result_code),
    .spl_event_ready  (spl_event_ready),
    .egr_cmd_sent     (egr_cmd_sent),
    .egr_cmd_ctx      (egr_cmd_ctx),
    .spl_msg_valid    (spl_msg_valid),
    .spl_msg_data     (spl_msg_data),
    .egr_msg_ready    (egr_msg_ready),
    .spl_closed_none  (spl_closed_none),
    .spl_release_valid (spl_release_valid),
    .spl_release_ctx  (spl_release_ctx),
    .spl_tx_valid     (spl_tx_valid),
    .spl_tx_data      (spl_tx_data),
    .spl_tx_keep      (spl_tx_keep),
    .spl_tx_last      (spl_tx_last),
    .spl_tx_port      (spl_tx_port),
    .mtx_spl_ready    (mtx_spl_ready),
    .cbus_valid       (cbus_valid_splitter),
    .cbus_write       (cbus_write),
    .cbus_addr        (cbus_addr),
    .cbus_wdata       (cbus_wdata),
    .cbus_ack         (spl_cbus_ack),
    .cbus_rdata       (spl_cbus_rdata)
  );

  wae_staging u_staging (
    .scan_en          (scan_en),
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_words      (ing_words),
    .ing_bad        (ing_bad),
    .ing_port       (ing_port),
    .stg_room       (stg_room),
    .spl_cls_valid  (spl_cls_valid),
    .spl_cls_kind   (spl_cls_kind),
    .spl_cls_header (spl_cls_header),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_data       (stg_rd_data),
    .stg_rd_eop        (stg_rd_eop),
    .stg_rd_words      (stg_rd_words),
    .stg_rd_bad        (stg_rd_bad),
    .stg_rd_port       (stg_rd_port),
    .stg_rd_kind       (stg_rd_kind),
    .stg_rd_header     (stg_rd_header),
    .stg_rd_next_valid (stg_rd_next_valid),
    .stg_rd_next_upper (stg_rd_next_upper),
    .stg_rd_next_eop   (stg_rd_next_eop),
    .stg_rd_next_words (stg_rd_next_words),
    .stg_rd_next_bad   (stg_rd_next_bad),
    .egr_rd_ready      (egr_rd_ready),
    .egr_rd_next       (egr_rd_next),
    .stg_accel_none    (stg_accel_none)
  );

  wae_sequencer u_sequencer (
    .scan_en          (scan_en),
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .spl_vol_valid    (spl_vol_valid),
    .spl_vol_index    (spl_vol_index),
    .seq_vol_valid    (seq_vol_valid),
    .seq_vol_entry    (seq_vol_entry),
    .seq_vol_active   (seq_vol_active),
    .spl_stamp_valid  (spl_stamp_valid),
    .spl_stamp_group  (spl_stamp_group),
    .spl_stamp_ctx    (spl_stamp_ctx),
    .seq_stamp_valid  (seq_stamp_valid),
    .seq_stamp_ok     (seq_stamp_ok),
    .seq_stamp_ctx    (seq_stamp_ctx),
    .seq_stamp_group  (seq_stamp_group),
    .seq_stamp_number (seq_stamp_number),
    .sts_ack_valid    (sts_ack_valid),
    .sts_ack_group    (sts_ack_group),
    .sts_stop         (sts_stop),
    .cbus_valid       (cbus_valid_sequencer),
    .cbus_write       (cbus_write),
    .cbus_addr        (cbus_addr),
    .cbus_wdata       (cbus_wdata),
    .cbus_ack         (seq_cbus_ack),
    .cbus_rdata       (seq_cbus_rdata)
  );

  wae_egress u_egress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_data       (stg_rd_data),
    .stg_rd_eop        (stg_rd_eop),
    .stg_rd_words      (stg_rd_words),
    .stg_rd_bad        (stg_rd_bad),
    .stg_rd_port       (stg_rd_port),
    .stg_rd_kind       (stg_rd_kind),
    .stg_rd_header     (stg_rd_header),
    .stg_rd_next_valid (stg_rd_next_valid),
    .stg_rd_next_upper (stg_rd_next_upper),
    .stg_rd_next_eop   (stg_rd_next_eop),
    .stg_rd_next_words (stg_rd_next_words),
    .stg_rd_next_bad   (stg_rd_next_bad),
    .egr_rd_ready      (egr_rd_ready),
    .egr_rd_next       (egr_rd_next),
    .stg_accel_none    (stg_accel_none),
    .egr_drained       (egr_drained),
    .sts_stop       (sts_stop),
    .spl_msg_valid  (spl_msg_valid),
    .spl_msg_data   (spl_msg_data),
    .egr_msg_ready  (egr_msg_ready),
    .egr_cmd_sent   (egr_cmd_sent),
    .egr_cmd_ctx    (egr_cmd_ctx),
    .wan_tx_valid   (wan_tx_valid),
    .wan_tx_ready   (wan_tx_ready),
    .wan_tx_data    (wan_tx_data),
    .wan_tx_sop     (wan_tx_sop),
    .wan_tx_eop     (wan_tx_eop),
    .wan_tx_bytes   (wan_tx_bytes),
    .wan_tx_kind    (wan_tx_kind),
    .wan_tx_abort   (wan_tx_abort),
    .wan_tx_credit  (wan_tx_credit),
    .wan_link_up    (wan_link_up)
  );

  wae_status u_status (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cfg_session      (cfg_session),
    .wan_rx_valid     (wan_rx_valid),
    .wan_rx_ready     (wan_rx_ready),
    .wan_rx_data      (wan_rx_data),
    .wan_rx_sop       (wan_rx_sop),
    .wan_rx_eop       (wan_rx_eop),
    .wan_rx_bytes     (wan_rx_bytes),
    .wan_rx_kind      (wan_rx_kind),
    .egr_cmd_sent     (egr_cmd_sent),
    .egr_cmd_ctx      (egr_cmd_ctx),
    .seq_stamp_valid  (seq_stamp_valid),
    .seq_stamp_ok     (seq_stamp_ok),
    .seq_stamp_ctx    (seq_stamp_ctx),
    .seq_stamp_group  (seq_stamp_group),
    .seq_stamp_number (seq_stamp_number),
    .sts_ack_valid    (sts_ack_valid),
    .sts_ack_group    (sts_ack_group),
    .sts_stop         (sts_stop),
    .sts_walk_hold    (sts_walk_hold),
    .sts_drained      (sts_drained),
    .spl_closed_none  (spl_closed_none),
    .egr_drained      (egr_drained),
    .spl_release_valid (spl_release_valid),
    .spl_release_ctx  (spl_release_ctx),
    .sts_grant_valid  (sts_grant_valid),
    .sts_grant_ctx    (sts_grant_ctx),
    .sts_grant_offset (sts_grant_offset),
    .sts_grant_length (sts_grant_length),
    .sts_result_valid (sts_result_valid),
    .sts_result_ctx   (sts_result_ctx),
    .sts_result_code  (sts_result_code),
    .spl_event_ready  (spl_event_ready),
    .sts_tx_valid     (sts_tx_valid),
    .sts_tx_data      (sts_tx_data),
    .sts_tx_keep      (sts_tx_keep),
    .sts_tx_last      (sts_tx_last),
    .sts_tx_port      (sts_tx_port),
    .mtx_sts_ready    (mtx_sts_ready),
    .cbus_valid       (cbus_valid_status),
    .cbus_write       (cbus_write),
    .cbus_addr        (cbus_addr),
    .cbus_wdata       (cbus_wdata),
    .cbus_ack         (sts_cbus_ack),
    .cbus_rdata       (sts_cbus_rdata)
  );

  wae_mac_tx u_mac_tx (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .spl_tx_valid   (spl_tx_valid),
    .spl_tx_data    (spl_tx_data),
    .spl_tx_keep    (spl_tx_keep),
    .spl_tx_last    (spl_tx_last),
    .spl_tx_port    (spl_tx_port),
    .mtx_spl_ready  (mtx_spl_ready),
    .sts_tx_valid   (sts_tx_valid),
    .sts_tx_data    (sts_tx_data),
    .sts_tx_keep    (sts_tx_keep),
    .sts_tx_last    (sts_tx_last),
    .sts_tx_port    (sts_tx_port),
    .mtx_sts_ready  (mtx_sts_ready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tkeep   (mac_tx_tkeep),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_tx_tuser   (mac_tx_tuser),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (mac_tx_tready)
  );

  // -----------------------------------------------------------
  // Control and its crossing
  // -----------------------------------------------------------

  wae_control u_control (
    .scan_en          (scan_en),
    .clk            (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_gate_held  (cfg_gate_held),
    .cfg_reset_n    (cfg_reset_n),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .ctl_req_valid  (ctl_req_valid),
    .ctl_req_write  (ctl_req_write),
    .ctl_req_addr   (ctl_req_addr),
    .ctl_req_wdata  (ctl_req_wdata),
    .brg_done       (brg_done),
    .brg_rdata      (brg_rdata),
    .brg_error      (brg_error),
    .brg_core_ready (brg_core_ready),
    .brg_failure    (brg_failure),
    .brg_drained    (brg_drained)
  );

  wae_cfg_bridge u_cfg_bridge (
    .cfg_clk              (cfg_clk),
    .cfg_reset_n          (cfg_reset_n),
    .ctl_req_valid        (ctl_req_valid),
    .ctl_req_write        (ctl_req_write),
    .ctl_req_addr         (ctl_req_addr),
    .ctl_req_wdata        (ctl_req_wdata),
    .brg_done             (brg_done),
    .brg_rdata            (brg_rdata),
    .brg_error            (brg_error),
    .brg_core_ready       (brg_core_ready),
    .brg_failure          (brg_failure),
    .brg_drained          (brg_drained),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .sts_stop             (sts_stop),
    .sts_drained          (sts_drained),
    .cfg_enable           (cfg_enable),
    .cfg_session          (cfg_session),
    .cfg_burst            (cfg_burst),
    .cbus_write           (cbus_write),
    .cbus_addr            (cbus_addr),
    .cbus_wdata           (cbus_wdata),
    .cbus_valid_ingress   (cbus_valid_ingress),
    .cbus_valid_splitter  (cbus_valid_splitter),
    .cbus_valid_sequencer (cbus_valid_sequencer),
    .cbus_valid_status    (cbus_valid_status),
    .ing_cbus_ack         (ing_cbus_ack),
    .ing_cbus_rdata       (ing_cbus_rdata),
    .spl_cbus_ack         (spl_cbus_ack),
    .spl_cbus_rdata       (spl_cbus_rdata),
    .seq_cbus_ack         (seq_cbus_ack),
    .seq_cbus_rdata       (seq_cbus_rdata),
    .sts_cbus_ack         (sts_cbus_ack),
    .sts_cbus_rdata       (sts_cbus_rdata)
  );

endmodule
