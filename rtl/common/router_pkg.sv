// Router constants and field positions

package router_pkg;

  // Virtual channels and buffer sizes
  // NUM_VCS is set here, to the value in the plan; a bench may set ROUTER_NUM_VCS to build the router at another value from 2 to 6
`ifdef ROUTER_NUM_VCS
  localparam int NUM_VCS = `ROUTER_NUM_VCS;
`else
  localparam int NUM_VCS = 4;
`endif
  localparam int VC_BITS = 3;
  localparam int VC_DEPTH = 128 / NUM_VCS;
  localparam int HOP_CREDITS = VC_DEPTH - 1;
  localparam int INJECT_CREDITS = VC_DEPTH;
  localparam int EJECT_DEPTH = 64 / NUM_VCS;
  localparam int SKID_DEPTH = 7;
  localparam int REPLAY_TIMEOUT = 96;
  localparam int OCC_BITS = $clog2(VC_DEPTH + 1);
  localparam int STAGE_DEPTH = 3;

  // Flit header fields
  localparam int FLIT_BITS = 128;
  localparam int HDR_VALID = 15;
  localparam int HDR_HEAD = 14;
  localparam int HDR_TAIL = 13;
  localparam int HDR_POISON = 12;
  localparam int HDR_VC_HI = 11;
  localparam int HDR_VC_LO = 9;
  localparam int HDR_DX_HI = 8;
  localparam int HDR_DX_LO = 7;
  localparam int HDR_DY_HI = 6;
  localparam int HDR_DY_LO = 5;

  // Link word fields
  localparam int WORD_BITS = 160;
  localparam int SEQ_LO = 128;
  localparam int SEQ_HI = 133;
  localparam int ACK_LO = 134;
  localparam int ACK_HI = 139;
  localparam int NACK_BIT = 140;
  localparam int CREDIT_LO = 141;
  localparam int CREDIT_HI = 143;
  localparam int CRC_LO = 144;
  localparam int CRC_HI = 159;
  localparam logic [2:0] CREDIT_INIT = 3'd7;

  // Route codes
  localparam logic [2:0] ROUTE_NORTH = 3'd0;
  localparam logic [2:0] ROUTE_EAST = 3'd1;
  localparam logic [2:0] ROUTE_SOUTH = 3'd2;
  localparam logic [2:0] ROUTE_WEST = 3'd3;
  localparam logic [2:0] ROUTE_LOCAL = 3'd4;
  localparam int NUM_PORTS = 5;

  // Link states
  localparam logic [1:0] LINK_RESET = 2'd0;
  localparam logic [1:0] LINK_INIT1 = 2'd1;
  localparam logic [1:0] LINK_INIT2 = 2'd2;
  localparam logic [1:0] LINK_RUN = 2'd3;
  localparam int RESET_CYCLES = 48;

  // Local port controller states
  localparam logic [2:0] LOC_OFF = 3'd0;
  localparam logic [2:0] LOC_WAKE = 3'd1;
  localparam logic [2:0] LOC_ON = 3'd2;
  localparam logic [2:0] LOC_DRAIN = 3'd3;
  localparam logic [2:0] LOC_ISOLATE = 3'd4;
  localparam int WAKE_CYCLES = 16;

endpackage
