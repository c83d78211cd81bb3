// Router reference model

package router_model_pkg;
  import router_pkg::*;

  localparam int PORT_LOCAL = 4;
  localparam int NUM_HOPS = 4;
  localparam logic [31:0] ID_VALUE = 32'h5152_0001;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_NODE = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h008;
  localparam logic [11:0] ADDR_LOC_CMD = 12'h00C;
  localparam logic [11:0] ADDR_LOC_STATUS = 12'h010;
  localparam logic [11:0] ADDR_LOC_DROPS = 12'h014;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h018;
  localparam logic [11:0] ADDR_LINK_N = 12'h020;

  // CRC-16 over bits 143:0, bit 143 first
  function automatic logic [15:0] crc16(input logic [143:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 143; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [159:0] seal(input logic [143:0] body);
    return {crc16(body), body};
  endfunction

  function automatic bit crc_clean(input logic [159:0] word);
    return crc16(word[143:0]) == word[159:144];
  endfunction

  function automatic bit is_init(input logic [159:0] word);
    return word[CREDIT_HI:CREDIT_LO] == CREDIT_INIT;
  endfunction

  function automatic bit is_sequenced(input logic [159:0] word);
    return !is_init(word) && (word[HDR_VALID] || word[CREDIT_HI:CREDIT_LO] != 3'd0);
  endfunction

  // Dimension-order route, x first
  function automatic int route(input int nx, input int ny, input int dx, input int dy);
    if (dx > nx) begin
      return ROUTE_EAST;
    end
    if (dx < nx) begin
      return ROUTE_WEST;
    end
    if (dy > ny) begin
      return ROUTE_NORTH;
    end
    if (dy < ny) begin
      return ROUTE_SOUTH;
    end
    return ROUTE_LOCAL;
  endfunction

  // Outputs that a minimal route can take from each input
  function automatic bit allowed(input int in_port, input int out_port);
    case (in_port)
      ROUTE_NORTH: return out_port == ROUTE_SOUTH || out_port == PORT_LOCAL;
      ROUTE_SOUTH: return out_port == ROUTE_NORTH || out_port == PORT_LOCAL;
      ROUTE_EAST: return out_port != ROUTE_EAST;
      ROUTE_WEST: return out_port != ROUTE_WEST;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string port_name(input int port);
    case (port)
      0: return "N";
      1: return "E";
      2: return "S";
      3: return "W";
      default: return "L";
    endcase
  endfunction

  // Payload mixing
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Flit of packet id, index idx, as the source sends it
  function automatic logic [127:0] make_flit(input int id, input int idx, input int len, input int vc,
                                             input int dx, input int dy, input int user);
    logic [15:0] header;
    logic [31:0] h0;
    logic [31:0] h1;
    logic [31:0] h2;
    logic [15:0] id_bits;
    logic [7:0] idx_bits;
    id_bits = id[15:0];
    idx_bits = idx[7:0];
    h0 = mix32({id_bits, idx_bits, 8'h3c});
    h1 = mix32(h0 ^ 32'h5bd1e995);
    h2 = mix32(h1 + 32'h68e31da4);
    header = 16'd0;
    header[HDR_VALID] = 1'b1;
    header[HDR_HEAD] = (idx == 0);
    header[HDR_TAIL] = (idx == len - 1);
    header[HDR_VC_HI:HDR_VC_LO] = vc[2:0];
    header[HDR_DX_HI:HDR_DX_LO] = dx[1:0];
    header[HDR_DY_HI:HDR_DY_LO] = dy[1:0];
    header[4:0] = user[4:0];
    return {h2[23:0], h1, h0, idx_bits, id_bits, header};
  endfunction

  function automatic logic [127:0] with_vc(input logic [127:0] flit, input int vc);
    logic [127:0] result;
    result = flit;
    result[HDR_VC_HI:HDR_VC_LO] = vc[2:0];
    return result;
  endfunction

  // The closing flit that a restart writes into a VC
  function automatic bit is_poison_tail(input logic [127:0] flit);
    logic [127:0] rest;
    rest = flit;
    rest[HDR_VALID] = 1'b0;
    rest[HDR_TAIL] = 1'b0;
    rest[HDR_POISON] = 1'b0;
    rest[HDR_VC_HI:HDR_VC_LO] = 3'd0;
    return flit[HDR_VALID] && flit[HDR_TAIL] && flit[HDR_POISON] && !flit[HDR_HEAD] && rest == 128'd0;
  endfunction

  function automatic logic [31:0] node_value(input int nx, input int ny);
    logic [31:0] value;
    value = 32'd0;
    value[1:0] = nx[1:0];
    value[9:8] = ny[1:0];
    value[19:16] = NUM_VCS[3:0];
    return value;
  endfunction

  // Registers: 0 none, 1 plain, 2 crossing into clk
  function automatic int reg_kind(input logic [11:0] addr);
    case (addr)
      ADDR_ID, ADDR_NODE, ADDR_SCRATCH: return 1;
      ADDR_LOC_CMD, ADDR_LOC_STATUS, ADDR_LOC_DROPS, ADDR_LINK_STATUS: return 2;
      12'h020, 12'h024, 12'h028, 12'h02C: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit reg_sync_write(input logic [11:0] addr);
    return addr == ADDR_LOC_CMD;
  endfunction

endpackage
