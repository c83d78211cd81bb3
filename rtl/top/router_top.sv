// Quabbin-RTR router top

module router_top
  import router_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic [1:0]   node_x,
  input  logic [1:0]   node_y,

  // Hop links
  input  logic [159:0] hop_n_rx_word,
  output logic [159:0] hop_n_tx_word,
  input  logic [159:0] hop_e_rx_word,
  output logic [159:0] hop_e_tx_word,
  input  logic [159:0] hop_s_rx_word,
  output logic [159:0] hop_s_tx_word,
  input  logic [159:0] hop_w_rx_word,
  output logic [159:0] hop_w_tx_word,

  // Local port
  input  logic         loc_in_valid,
  input  logic [127:0] loc_in_flit,
  output logic         loc_in_credit,
  output logic [2:0]   loc_in_credit_vc,
  output logic         loc_out_valid,
  output logic [127:0] loc_out_flit,
  input  logic         loc_out_credit,
  input  logic [2:0]   loc_out_credit_vc,
  output logic         loc_ready,
  output logic         loc_stop_req,
  input  logic         loc_stop_ack,

  // AHB-Lite register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [10:0]  scan_out
);

  localparam int NORTH = int'(ROUTE_NORTH);
  localparam int EAST = int'(ROUTE_EAST);
  localparam int SOUTH = int'(ROUTE_SOUTH);
  localparam int WEST = int'(ROUTE_WEST);
  localparam int LOCAL = int'(ROUTE_LOCAL);

  // Router reset copies, one per partition and one per unit of the top
  localparam int RESET_ALLOC = 4;
  localparam int RESET_XBAR = 5;
  localparam int RESET_CONTROL = 6;
  localparam int RESET_COUNTERS = 7;
  localparam int RESET_COPIES = 8;

  // Clamp enable copies, each for at most 33 clamps
  localparam int CLAMP_CONTROL = 0;
  localparam int CLAMP_CREDIT = 1;
  localparam int CLAMP_SW_IN = 2;
  localparam int CLAMP_OUT = 6;
  localparam int CLAMP_GROUP = 4;
  localparam int CLAMP_COPIES = 10;

  // Synchronized resets
  logic [RESET_COPIES-1:0] router_rst_n;
  logic fabric_sync_rst_n;

  // Registered node straps
  logic [1:0] node_x_q;
  logic [1:0] node_y_q;
  logic [1:0] fabric_node_x;
  logic [1:0] fabric_node_y;

  // Switch-side signals, indexed by route code
  logic [NUM_PORTS-1:0]                notice_valid;
  logic [NUM_PORTS-1:0][2:0]           notice_vc;
  logic [NUM_PORTS-1:0]                notice_head;
  logic [NUM_PORTS-1:0]                notice_tail;
  logic [NUM_PORTS-1:0][2:0]           notice_route;
  logic [NUM_PORTS-1:0]                grant_valid;
  logic [NUM_PORTS-1:0][2:0]           grant_vc;
  logic [NUM_PORTS-1:0]                sw_in_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] sw_in_flit;
  logic [NUM_PORTS-1:0]                sw_out_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] sw_out_flit;
  logic [NUM_PORTS-2:0]                sw_out_drop;
  logic [NUM_PORTS-2:0]                sw_out_epoch;
  logic [NUM_PORTS-1:0]                credit_valid;
  logic [NUM_PORTS-1:0][2:0]           credit_vc;
  logic [NUM_PORTS-2:0]                skid_credit;
  logic [NUM_PORTS-2:0]                restart;
  logic [NUM_PORTS-2:0]                link_up;
  logic [NUM_PORTS-2:0]                crc_error;
  logic [NUM_PORTS-2:0]                replay;

  // Allocator and crossbar control
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] xbar_select;
  logic [NUM_PORTS-1:0][2:0]           xbar_vc;
  logic [NUM_PORTS-1:0]                xbar_drop;
  logic [NUM_PORTS-1:0]                xbar_epoch;
  logic                                alloc_local_idle;
  logic                                xbar_local_idle;
  logic                                drop_grant;

  // Local port control
  logic [CLAMP_COPIES-1:0]             clamp_open;
  logic                                region_rst_n;
  logic                                region_clk_en;
  logic                                region_clk;
  logic                                drop_local;
  logic                                port_up;
  logic [2:0]                          loc_state;
  logic                                loc_busy;
  logic                                cmd_down;
  logic                                cmd_up;

  // Region outputs before their clamps
  logic                                region_notice_valid;
  logic [2:0]                          region_notice_vc;
  logic                                region_notice_head;
  logic                                region_notice_tail;
  logic [2:0]                          region_notice_route;
  logic                                region_slot_valid;
  logic [2:0]                          region_slot_vc;
  logic                                region_sw_in_valid;
  logic [FLIT_BITS-1:0]                region_sw_in_flit;
  logic                                region_in_credit;
  logic [2:0]                          region_in_credit_vc;
  logic                                region_out_valid;
  logic [FLIT_BITS-1:0]                region_out_flit;
  logic                                region_idle_raw;
  logic                                region_idle;
  logic                                region_scan_out;

  // Register port crossing
  logic                                req;
  logic                                req_write;
  logic [3:0]                          req_index;
  logic [1:0]                          req_data;
  logic                                ack;
  logic [31:0]                         ack_data;
  logic [3:0][15:0]                    crc_errors;
  logic [3:0][15:0]                    replays;
  logic [31:0]                         loc_drops;

  // Reset synchronizers
  reset_fanout #(
    .COPIES(RESET_COPIES)
  ) u_rst_router (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_out_n(router_rst_n)
  );

  reset_fanout u_rst_fabric (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .rst_out_n(fabric_sync_rst_n)
  );

  // Register the node straps at their pins
  // The straps change only while both rst_n and fabric_rst_n are asserted, so the registers need no reset.
  always_ff @(posedge clk) begin
    node_x_q <= node_x;
    node_y_q <= node_y;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_node_x <= node_x;
    fabric_node_y <= node_y;
  end

  // Hop ports
  hop_port_ns u_hop_n (
    .clk            (clk),
    .rst_n          (router_rst_n[NORTH]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .node_x         (node_x_q),
    .node_y         (node_y_q),
    .link_rx_word   (hop_n_rx_word),
    .link_tx_word   (hop_n_tx_word),
    .sw_notice_valid(notice_valid[NORTH]),
    .sw_notice_vc   (notice_vc[NORTH]),
    .sw_notice_head (notice_head[NORTH]),
    .sw_notice_tail (notice_tail[NORTH]),
    .sw_notice_route(notice_route[NORTH]),
    .sw_grant_valid (grant_valid[NORTH]),
    .sw_grant_vc    (grant_vc[NORTH]),
    .sw_in_valid    (sw_in_valid[NORTH]),
    .sw_in_flit     (sw_in_flit[NORTH]),
    .sw_out_valid   (sw_out_valid[NORTH]),
    .sw_out_flit    (sw_out_flit[NORTH]),
    .sw_out_drop    (sw_out_drop[NORTH]),
    .sw_out_epoch   (sw_out_epoch[NORTH]),
    .sw_skid_credit (skid_credit[NORTH]),
    .sw_credit_valid(credit_valid[NORTH]),
    .sw_credit_vc   (credit_vc[NORTH]),
    .sw_restart     (restart[NORTH]),
    .stat_link_up   (link_up[NORTH]),
    .stat_crc_error (crc_error[NORTH]),
    .stat_replay    (replay[NORTH])
  );

  hop_port_ew u_hop_e (
    .clk            (clk),
    .rst_n          (router_rst_n[EAST]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .node_x         (node_x_q),
    .node_y         (node_y_q),
    .link_rx_word   (hop_e_rx_word),
    .link_tx_word   (hop_e_tx_word),
    .sw_notice_valid(notice_valid[EAST]),
    .sw_notice_vc   (notice_vc[EAST]),
    .sw_notice_head (notice_head[EAST]),
    .sw_notice_tail (notice_tail[EAST]),
    .sw_notice_route(notice_route[EAST]),
    .sw_grant_valid (grant_valid[EAST]),
    .sw_grant_vc    (grant_vc[EAST]),
    .sw_in_valid    (sw_in_valid[EAST]),
    .sw_in_flit     (sw_in_flit[EAST]),
    .sw_out_valid   (sw_out_valid[EAST]),
    .sw_out_flit    (sw_out_flit[EAST]),
    .sw_out_drop    (sw_out_drop[EAST]),
    .sw_out_epoch   (sw_out_epoch[EAST]),
    .sw_skid_credit (skid_credit[EAST]),
    .sw_credit_valid(credit_valid[EAST]),
    .sw_credit_vc   (credit_vc[EAST]),
    .sw_restart     (restart[EAST]),
    .stat_link_up   (link_up[EAST]),
    .stat_crc_error (crc_error[EAST]),
    .stat_replay    (replay[EAST])
  );

  hop_port_ns u_hop_s (
    .clk            (clk),
    .rst_n          (router_rst_n[SOUTH]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .node_x         (node_x_q),
    .node_y         (node_y_q),
    .link_rx_word   (hop_s_rx_word),
    .link_tx_word   (hop_s_tx_word),
    .sw_notice_valid(notice_valid[SOUTH]),
    .sw_notice_vc   (notice_vc[SOUTH]),
    .sw_notice_head (notice_head[SOUTH]),
    .sw_notice_tail (notice_tail[SOUTH]),
    .sw_notice_route(notice_route[SOUTH]),
    .sw_grant_valid (grant_valid[SOUTH]),
    .sw_grant_vc    (grant_vc[SOUTH]),
    .sw_in_valid    (sw_in_valid[SOUTH]),
    .sw_in_flit     (sw_in_flit[SOUTH]),
    .sw_out_valid   (sw_out_valid[SOUTH]),
    .sw_out_flit    (sw_out_flit[SOUTH]),
    .sw_out_drop    (sw_out_drop[SOUTH]),
    .sw_out_epoch   (sw_out_epoch[SOUTH]),
    .sw_skid_credit (skid_credit[SOUTH]),
    .sw_credit_valid(credit_valid[SOUTH]),
    .sw_credit_vc   (credit_vc[SOUTH]),
    .sw_restart     (restart[SOUTH]),
    .stat_link_up   (link_up[SOUTH]),
    .stat_crc_error (crc_error[SOUTH]),
    .stat_replay    (replay[SOUTH])
  );

  hop_port_ew u_hop_w (
    .clk            (clk),
    .rst_n          (router_rst_n[WEST]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .node_x         (node_x_q),
    .node_y         (node_y_q),
    .link_rx_word   (hop_w_rx_word),
    .link_tx_word   (hop_w_tx_word),
    .sw_notice_valid(notice_valid[WEST]),
    .sw_notice_vc   (notice_vc[WEST]),
    .sw_notice_head (notice_head[WEST]),
    .sw_notice_tail (notice_tail[WEST]),
    .sw_notice_route(notice_route[WEST]),
    .sw_grant_valid (grant_valid[WEST]),
    .sw_grant_vc    (grant_vc[WEST]),
    .sw_in_valid    (sw_in_valid[WEST]),
    .sw_in_flit     (sw_in_flit[WEST]),
    .sw_out_valid   (sw_out_valid[WEST]),
    .sw_out_flit    (sw_out_flit[WEST]),
    .sw_out_drop    (sw_out_drop[WEST]),
    .sw_out_epoch   (sw_out_epoch[WEST]),
    .sw_skid_credit (skid_credit[WEST]),
    .sw_credit_valid(credit_valid[WEST]),
    .sw_credit_vc   (credit_vc[WEST]),
    .sw_restart     (restart[WEST]),
    .stat_link_up   (link_up[WEST]),
    .stat_crc_error (crc_error[WEST]),
    .stat_replay    (replay[WEST])
  );

  // Allocator and crossbar
  allocator u_alloc (
    .clk         (clk),
    .rst_n       (router_rst_n[RESET_ALLOC]),
    .local_reset (~region_rst_n),
    .drop_local  (drop_local),
    .notice_valid(notice_valid),
    .notice_vc   (notice_vc),
    .notice_head (notice_head),
    .notice_tail (notice_tail),
    .notice_route(notice_route),
    .credit_valid(credit_valid),
    .credit_vc   (credit_vc),
    .skid_credit (skid_credit),
    .restart     (restart),
    .grant_valid (grant_valid),
    .grant_vc    (grant_vc),
    .xbar_select (xbar_select),
    .xbar_vc     (xbar_vc),
    .xbar_drop   (xbar_drop),
    .xbar_epoch  (xbar_epoch),
    .local_idle  (alloc_local_idle),
    .drop_grant  (drop_grant)
  );

  crossbar u_xbar (
    .clk         (clk),
    .rst_n       (router_rst_n[RESET_XBAR]),
    .in_valid    (sw_in_valid),
    .in_flit     (sw_in_flit),
    .select      (xbar_select),
    .select_vc   (xbar_vc),
    .select_drop (xbar_drop),
    .select_epoch(xbar_epoch),
    .out_valid   (sw_out_valid),
    .out_flit    (sw_out_flit),
    .out_drop    (sw_out_drop),
    .out_epoch   (sw_out_epoch),
    .local_idle  (xbar_local_idle)
  );

  // Local port controller and region clock
  local_port_ctrl #(
    .CLAMP_COPIES(CLAMP_COPIES)
  ) u_ctrl (
    .clk          (clk),
    .rst_n        (router_rst_n[RESET_CONTROL]),
    .test_mode    (test_mode),
    .cmd_down     (cmd_down),
    .cmd_up       (cmd_up),
    .loc_stop_ack (loc_stop_ack),
    .alloc_idle   (alloc_local_idle),
    .xbar_idle    (xbar_local_idle),
    .region_idle  (region_idle),
    .clamp_open   (clamp_open),
    .region_rst_n (region_rst_n),
    .region_clk_en(region_clk_en),
    .drop_local   (drop_local),
    .port_up      (port_up),
    .loc_ready    (loc_ready),
    .loc_stop_req (loc_stop_req),
    .state        (loc_state),
    .busy         (loc_busy)
  );

  clock_gate u_region_clock_gate (
    .clk        (clk),
    .enable     (region_clk_en),
    .test_enable(scan_en),
    .gated_clk  (region_clk)
  );

  // Switched region
  local_port u_local (
    .clk              (region_clk),
    .rst_n            (region_rst_n),
    .port_up          (port_up),
    .node_x           (node_x_q),
    .node_y           (node_y_q),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9]),
    .scan_out         (region_scan_out),
    .loc_in_valid     (loc_in_valid),
    .loc_in_flit      (loc_in_flit),
    .loc_in_credit    (region_in_credit),
    .loc_in_credit_vc (region_in_credit_vc),
    .loc_out_valid    (region_out_valid),
    .loc_out_flit     (region_out_flit),
    .loc_out_credit   (loc_out_credit),
    .loc_out_credit_vc(loc_out_credit_vc),
    .notice_valid     (region_notice_valid),
    .notice_vc        (region_notice_vc),
    .notice_head      (region_notice_head),
    .notice_tail      (region_notice_tail),
    .notice_route     (region_notice_route),
    .grant_valid      (grant_valid[LOCAL]),
    .grant_vc         (grant_vc[LOCAL]),
    .slot_valid       (region_slot_valid),
    .slot_vc          (region_slot_vc),
    .sw_in_valid      (region_sw_in_valid),
    .sw_in_flit       (region_sw_in_flit),
    .sw_out_valid     (sw_out_valid[LOCAL]),
    .sw_out_flit      (sw_out_flit[LOCAL]),
    .idle             (region_idle_raw)
  );

  // Clamp every region output
  iso_clamp #(
    .WIDTH(9),
    .ENABLES(1)
  ) u_iso_notice (
    .iso_n   (clamp_open[CLAMP_CONTROL]),
    .in_data ({region_notice_valid, region_notice_vc, region_notice_head, region_notice_tail, region_notice_route}),
    .out_data({notice_valid[LOCAL], notice_vc[LOCAL], notice_head[LOCAL],
               notice_tail[LOCAL], notice_route[LOCAL]})
  );

  iso_clamp #(
    .WIDTH(4),
    .ENABLES(1)
  ) u_iso_slot (
    .iso_n   (clamp_open[CLAMP_CONTROL]),
    .in_data ({region_slot_valid, region_slot_vc}),
    .out_data({credit_valid[LOCAL], credit_vc[LOCAL]})
  );

  iso_clamp #(
    .WIDTH(1 + FLIT_BITS),
    .ENABLES(CLAMP_GROUP)
  ) u_iso_sw_in (
    .iso_n   (clamp_open[CLAMP_SW_IN +: CLAMP_GROUP]),
    .in_data ({region_sw_in_valid, region_sw_in_flit}),
    .out_data({sw_in_valid[LOCAL], sw_in_flit[LOCAL]})
  );

  iso_clamp #(
    .WIDTH(4),
    .ENABLES(1)
  ) u_iso_in_credit (
    .iso_n   (clamp_open[CLAMP_CREDIT]),
    .in_data ({region_in_credit, region_in_credit_vc}),
    .out_data({loc_in_credit, loc_in_credit_vc})
  );

  iso_clamp #(
    .WIDTH(1 + FLIT_BITS),
    .ENABLES(CLAMP_GROUP)
  ) u_iso_out (
    .iso_n   (clamp_open[CLAMP_OUT +: CLAMP_GROUP]),
    .in_data ({region_out_valid, region_out_flit}),
    .out_data({loc_out_valid, loc_out_flit})
  );

  iso_clamp #(
    .WIDTH(1),
    .ENABLES(1)
  ) u_iso_idle (
    .iso_n   (clamp_open[CLAMP_CONTROL]),
    .in_data (region_idle_raw),
    .out_data(region_idle)
  );

  iso_clamp #(
    .WIDTH(1),
    .ENABLES(1)
  ) u_iso_scan (
    .iso_n   (clamp_open[CLAMP_CONTROL]),
    .in_data (region_scan_out),
    .out_data(scan_out[9])
  );

  // Chains 8 and 10 are stitched at layout
  assign scan_out[8] = 1'b0;
  assign scan_out[10] = 1'b0;

  // Register port and its crossing
  register_block u_regs (
    .clk      (fabric_clk),
    .rst_n    (fabric_sync_rst_n),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hwdata   (ahb_hwdata),
    .hready   (ahb_hready),
    .hrdata   (ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp),
    .node_x   (fabric_node_x),
    .node_y   (fabric_node_y),
    .req      (req),
    .req_write(req_write),
    .req_index(req_index),
    .req_data (req_data),
    .ack      (ack),
    .ack_data (ack_data)
  );

  register_crossing u_crossing (
    .clk       (clk),
    .rst_n     (router_rst_n[RESET_CONTROL]),
    .req       (req),
    .req_write (req_write),
    .req_index (req_index),
    .req_data  (req_data),
    .ack       (ack),
    .ack_data  (ack_data),
    .cmd_down  (cmd_down),
    .cmd_up    (cmd_up),
    .loc_state (loc_state),
    .loc_busy  (loc_busy),
    .loc_drops (loc_drops),
    .link_up   (link_up),
    .crc_errors(crc_errors),
    .replays   (replays)
  );

  link_counters u_counters (
    .clk           (clk),
    .rst_n         (router_rst_n[RESET_COUNTERS]),
    .stat_crc_error(crc_error),
    .stat_replay   (replay),
    .drop_grant    (drop_grant),
    .crc_errors    (crc_errors),
    .replays       (replays),
    .loc_drops     (loc_drops)
  );

endmodule
