// Shared sizes and message layouts of the redistributor cluster
package vrd_pkg;

  // Revision of the whole cluster; the define is the one place that selects it
`ifdef VRD_REVISION_FINAL
  localparam string REVISION = "final";
`else
  localparam string REVISION = "base";
`endif

  // Sizing
  localparam int LINES = 32;
  localparam int LINE_W = $clog2(LINES);
  localparam int CORES = 16;
  localparam int VPES = 256;
  localparam int INTID_BASE = 8192;
  localparam int SGI_INDEX = 64;

  // Queue depths that set the credit counts
  localparam int CORE_EVT_DEPTH = 4;
  localparam int ENGINE_EVT_DEPTH = 8;

  // Event port: evt_data[63:0]
  localparam int EVT_CONFIG_LSB = 0;
  localparam int EVT_INTID_LSB = 8;
  localparam int EVT_VPE_LSB = 24;
  localparam int EVT_KIND_LSB = 32;
  localparam int EVT_SGI_OP_LSB = 34;

  localparam logic [1:0] EVT_SET = 2'd0;
  localparam logic [1:0] EVT_CLEAR = 2'd1;
  localparam logic [1:0] EVT_CONFIGURE = 2'd2;
  localparam logic [1:0] EVT_SGI = 2'd3;

  // Routed event kinds on the quad chains and the engine stream
  localparam logic [1:0] CHAIN_SET = 2'd0;
  localparam logic [1:0] CHAIN_CLEAR = 2'd1;
  localparam logic [1:0] CHAIN_CONFIGURE = 2'd2;
  localparam logic [1:0] CHAIN_FENCE = 2'd3;

  // Line bus kinds
  localparam logic [1:0] LINE_LOAD = 2'd0;
  localparam logic [1:0] LINE_EVENT = 2'd1;
  localparam logic [1:0] LINE_DONE = 2'd2;

  // Response chain kinds
  localparam logic [2:0] RSP_RESIDENCY = 3'd0;
  localparam logic [2:0] RSP_CLEAN_LINE = 3'd1;
  localparam logic [2:0] RSP_CLEAN_SKIP = 3'd2;
  localparam logic [2:0] RSP_CLEAN_END = 3'd3;
  localparam logic [2:0] RSP_SGI_SAVE = 3'd4;

  // CPU link: offer (quad to core) and request (core to quad), 34 bits each
  localparam int LINK_W = 34;
  localparam logic [1:0] OFFER_OFFER = 2'd0;
  localparam logic [1:0] OFFER_WITHDRAW = 2'd1;
  localparam logic [1:0] REQ_ACK = 2'd0;
  localparam logic [1:0] REQ_EOI = 2'd1;
  localparam logic [1:0] REQ_MASK = 2'd2;
  localparam logic [1:0] REQ_RESIDENCY = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [15:0] intid;
    logic [4:0] prio;
    logic group;
    logic [9:0] spare;
  } offer_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] payload;
  } request_t;

  // Row byte in a line SRAM; the event's configuration byte has the same
  // layout with bit 2 reserved as zero
  typedef struct packed {
    logic [4:0] prio;
    logic pending;
    logic group;
    logic enable;
  } vlpi_t;

  // Routed event, on the quad chains (core) and the engine stream (vPE)
  typedef struct packed {
    logic [3:0] core;
    logic [1:0] kind;
    logic [6:0] index;
    logic [4:0] slot;
    logic [7:0] config_byte;
  } chain_event_t;

  typedef struct packed {
    logic [7:0] vpe;
    logic [1:0] kind;
    logic [6:0] index;
    logic [4:0] slot;
    logic [7:0] config_byte;
  } engine_event_t;

  // vPE table entry (256x64 SRAM word)
  typedef struct packed {
    logic valid;
    logic [4:0] reserved;
    logic [35:0] base;
    logic doorbell_sent;
    logic doorbell_enable;
    logic [3:0] home;
    logic [15:0] doorbell_id;
  } vpe_entry_t;

  // Memory layout of one vPE area
  localparam logic [11:0] AREA_CONFIG = 12'h000;
  localparam logic [11:0] AREA_PENDING = 12'h800;
  localparam logic [11:0] AREA_SGI = 12'h900;

endpackage
