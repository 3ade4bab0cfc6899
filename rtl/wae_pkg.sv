// =============================================================
// wae_pkg.sv    shared sizes and codes of the engine
// =============================================================

package wae_pkg;

  // Sizes
  localparam int GROUPS       = 16;
  localparam int GROUP_BITS   = 6;
  localparam int CONTEXTS     = 256;
  localparam int LOGINS       = 32;
  localparam int VOLUMES      = 512;
  localparam int RING_BEATS   = 2048;

  // WAN transmit kinds
  localparam logic [1:0] TX_KIND_FRAME   = 2'd0;
  localparam logic [1:0] TX_KIND_COMMAND = 2'd1;
  localparam logic [1:0] TX_KIND_DATA    = 2'd2;
  localparam logic [1:0] TX_KIND_CONTROL = 2'd3;

  // WAN receive kinds
  localparam logic [1:0] RX_KIND_FRAME   = 2'd0;
  localparam logic [1:0] RX_KIND_GRANT   = 2'd1;
  localparam logic [1:0] RX_KIND_STATUS  = 2'd2;

  // Remote status codes
  localparam logic [1:0] STATUS_APPLIED   = 2'd0;
  localparam logic [1:0] STATUS_FAILED    = 2'd1;
  localparam logic [1:0] STATUS_CANCELLED = 2'd2;
  localparam logic [1:0] STATUS_ABORTED   = 2'd3;

  // Frame classes from the splitter
  localparam logic [1:0] CLASS_RELAY   = 2'd0;
  localparam logic [1:0] CLASS_COMMAND = 2'd1;
  localparam logic [1:0] CLASS_DATA    = 2'd2;
  localparam logic [1:0] CLASS_DROP    = 2'd3;

  // Group modes
  localparam logic [1:0] MODE_SUSPENDED = 2'd0;
  localparam logic [1:0] MODE_ACTIVE    = 2'd1;
  localparam logic [1:0] MODE_DRAINING  = 2'd2;

  // Ack results to the splitter
  localparam logic [1:0] RESULT_GOOD    = 2'd0;
  localparam logic [1:0] RESULT_ERROR   = 2'd1;
  localparam logic [1:0] RESULT_FINAL   = 2'd2;
  localparam logic [1:0] RESULT_ABORTED = 2'd3;

endpackage
