package mfe_pkg;

  // sizing
  localparam int HEADER_WINDOW_BYTES = 48;
  localparam int PORTS = 4;
  localparam int BANKS = 16;
  localparam int CELLS = 256;
  localparam int CELL_BYTES = 128;
  localparam int CELL_WORDS = 16;
  localparam int MAX_ITEM_CELLS = 19;
  localparam int MAX_ITEM_BYTES = MAX_ITEM_CELLS * CELL_BYTES;
  localparam int MAX_MSDU_BYTES = 2304;
  localparam int QUEUES = 16;
  localparam int ADMIT_CELL_LIMIT = CELLS - PORTS;
  localparam int FIFO_WORDS = 16;
  localparam int STATION_WORDS = 16;
  localparam int STORING_ITEMS = 3;

  // item kinds
  localparam logic [1:0] KIND_SUBFRAME = 2'd0;
  localparam logic [1:0] KIND_MSDU = 2'd1;
  localparam logic [1:0] KIND_MPDU = 2'd2;

  // host reasons
  localparam logic [1:0] REASON_MISS = 2'd0;
  localparam logic [1:0] REASON_TTL = 2'd1;
  localparam logic [1:0] REASON_MPDU = 2'd2;
  localparam logic [1:0] REASON_LOCAL = 2'd3;

  localparam int HOST_PORT = 3;
  localparam int BACKHAUL_PORT = 2;

  typedef struct packed {
    logic [7:0]  first_cell;
    logic [3:0]  first_bank;
    logic [7:0]  last_cell;
    logic [11:0] length;
    logic [1:0]  kind;
    logic        pool;
    logic [1:0]  ingress_port;
    logic [5:0]  neighbor;
    logic [2:0]  tid;
    logic [1:0]  reason;
    logic [7:0]  station;
  } descriptor_t;

  // parser to write stream, with the first word of an item
  typedef struct packed {
    logic [3:0]  queue;
    logic [4:0]  cells_reserved;
    logic [1:0]  tag;
    logic        handover;
    descriptor_t descriptor;
  } item_t;

  // user priority to access category
  function automatic logic [1:0] access_category(input logic [2:0] tid);
    case (tid)
      3'd1, 3'd2: access_category = 2'd0;
      3'd0, 3'd3: access_category = 2'd1;
      3'd4, 3'd5: access_category = 2'd2;
      default: access_category = 2'd3;
    endcase
  endfunction

endpackage
