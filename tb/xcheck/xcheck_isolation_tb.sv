// Through traffic with the local port isolated

`timescale 1ns / 1ps

module xcheck_isolation_tb;

  // Reset lengths, traffic and limits
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_FABRIC_CYCLES = 8;
  localparam int RESET_END_EDGE = 4;
  localparam int PACKETS = 80;
  localparam int LINK_UP_CYCLES = 1000;
  localparam int DRAIN_CYCLES = 20000;
  localparam int QUIET_CYCLES = 200;
  localparam int QUEUE_DEPTH = 256;
  localparam int KEYS = 4 * 8 * 4;
  localparam int SHOWN = 10;

  // Register addresses and the OFF state code
  localparam logic [11:0] ADDR_NODE = 12'h004;
  localparam logic [11:0] ADDR_LOC_CMD = 12'h00C;
  localparam logic [11:0] ADDR_LOC_STATUS = 12'h010;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h018;
  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_ON = 3'd2;
  localparam int STATE_POLLS = 200;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n;
  logic fabric_rst_n;
  logic neighbour_rst_n;
  int num_vcs;
  int packets;

  logic [159:0] rx_word [4];
  logic [159:0] tx_word [4];
  logic         loc_in_credit;
  logic [2:0]   loc_in_credit_vc;
  logic         loc_out_valid;
  logic [127:0] loc_out_flit;
  logic         loc_ready;
  logic         loc_stop_req;
  logic         loc_stop_ack;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [10:0]  scan_out;

  logic         sent_valid [4];
  logic [127:0] sent_flit [4];
  logic         received_valid [4];
  logic [127:0] received_flit [4];
  logic         link_up [4];
  int           packets_started [4];
  int           neighbour_errors [4];

  // Expected flits, one queue for each source, input VC and destination
  logic [127:0] queue_flit [KEYS * QUEUE_DEPTH];
  int queue_head [KEYS];
  int queue_tail [KEYS];
  int open_key [4][8];
  int flits_sent;
  int flits_received;
  int pair_packets [4][4];

  bit router_checked;
  bit fabric_checked;
  bit port_off;
  bit power_cycle;
  bit corrupt_record;
  int errors;
  int router_samples;
  int fabric_samples;
  int status_reads;
  string open_clamp;

  router_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .test_mode        (1'b0),
    .node_x           (2'd1),
    .node_y           (2'd1),
    .hop_n_rx_word    (rx_word[0]),
    .hop_n_tx_word    (tx_word[0]),
    .hop_e_rx_word    (rx_word[1]),
    .hop_e_tx_word    (tx_word[1]),
    .hop_s_rx_word    (rx_word[2]),
    .hop_s_tx_word    (tx_word[2]),
    .hop_w_rx_word    (rx_word[3]),
    .hop_w_tx_word    (tx_word[3]),
    .loc_in_valid     (1'b0),
    .loc_in_flit      (128'd0),
    .loc_in_credit    (loc_in_credit),
    .loc_in_credit_vc (loc_in_credit_vc),
    .loc_out_valid    (loc_out_valid),
    .loc_out_flit     (loc_out_flit),
    .loc_out_credit   (1'b0),
    .loc_out_credit_vc(3'd0),
    .loc_ready        (loc_ready),
    .loc_stop_req     (loc_stop_req),
    .loc_stop_ack     (loc_stop_ack),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (1'b0),
    .scan_in          (11'd0),
    .scan_out         (scan_out)
  );

  // Neighbours in route code order: north, east, south, west
  for (genvar p = 0; p < 4; p++) begin : g_neighbour
    xcheck_neighbour #(
      .PORT(p)
    ) u_neighbour (
      .clk            (clk),
      .rst_n          (neighbour_rst_n),
      .num_vcs        (num_vcs),
      .packets        (packets),
      .dut_tx_word    (tx_word[p]),
      .dut_rx_word    (rx_word[p]),
      .sent_valid     (sent_valid[p]),
      .sent_flit      (sent_flit[p]),
      .received_valid (received_valid[p]),
      .received_flit  (received_flit[p]),
      .link_up        (link_up[p]),
      .packets_started(packets_started[p]),
      .errors         (neighbour_errors[p])
    );
  end


  // Router clock near 1.0625 GHz, fabric clock 400 MHz
  always #0.47 clk = ~clk;
  always #1.25 fabric_clk = ~fabric_clk;

  function automatic void error(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("check: [%t] %s", $realtime, message);
    end
  endfunction

  // Watch every always-on output at any change after its domain's reset
  always @(tx_word[0] or tx_word[1] or tx_word[2] or tx_word[3] or router_checked) begin
    if (router_checked) begin
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(tx_word[p])) begin
          error($sformatf("link word of port %0d is unknown: %h", p, tx_word[p]));
        end
      end
    end
  end

  // Scan outputs judged outside shift
  // In the routed netlists every chain is stitched, and each scan_out bit shows the last flop of a chain. Some of those
  // flops have no reset, so an unknown there is only counted. The region's bit 9 comes through its clamp and must still
  // read 0 while the port is off.
`ifdef XCHECK_NETLIST
  localparam logic [10:0] SCAN_JUDGED = 11'b010_0000_0000;
  localparam logic [10:0] SCAN_JUDGED_UP = 11'd0;
`else
  localparam logic [10:0] SCAN_JUDGED = '1;
  localparam logic [10:0] SCAN_JUDGED_UP = '1;
`endif
  int chain_end_unknown;
  logic [10:0] chain_end_bits;
  logic [10:0] scan_unjudged;

  // The clamped pins must hold the clamp value while the port is off, and be known while it is up
  always @(loc_ready or loc_stop_req or loc_in_credit or loc_in_credit_vc or loc_out_valid or loc_out_flit or scan_out
           or router_checked or port_off) begin
    if (router_checked && port_off) begin
      if (loc_ready !== 1'b0) error($sformatf("loc_ready = %b while the port is off", loc_ready));
      if (loc_stop_req !== 1'b1) error($sformatf("loc_stop_req = %b while the port is off", loc_stop_req));
      if (loc_in_credit !== 1'b0) error($sformatf("loc_in_credit = %b, not the clamp value", loc_in_credit));
      if (loc_in_credit_vc !== 3'd0) error($sformatf("loc_in_credit_vc = %b, not the clamp value", loc_in_credit_vc));
      if (loc_out_valid !== 1'b0) error($sformatf("loc_out_valid = %b, not the clamp value", loc_out_valid));
      if (loc_out_flit !== 128'd0) error($sformatf("loc_out_flit = %h, not the clamp value", loc_out_flit));
      if ((scan_out & SCAN_JUDGED) !== 11'd0) error($sformatf("scan_out = %b, not 0 outside scan", scan_out));
    end else if (router_checked) begin
      if ($isunknown({loc_ready, loc_stop_req, loc_in_credit, loc_out_valid, scan_out & SCAN_JUDGED_UP})) begin
        error($sformatf("a local port control pin is unknown while the port is up: ready %b stop %b credit %b valid %b",
                        loc_ready, loc_stop_req, loc_in_credit, loc_out_valid));
      end
    end
    scan_unjudged = port_off ? ~SCAN_JUDGED : ~SCAN_JUDGED_UP;
    if (router_checked && $isunknown(scan_out & scan_unjudged)) begin
      chain_end_unknown++;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if (scan_unjudged[bit_index] && $isunknown(scan_out[bit_index])) begin
          chain_end_bits[bit_index] = 1'b1;
        end
      end
    end
  end

  // Chiplet stop handshake, with nothing sent
  always @(posedge clk) begin
    if (!rst_n || loc_stop_req !== 1'b1) begin
      loc_stop_ack <= 1'b0;
    end else if (loc_ready === 1'b1) begin
      loc_stop_ack <= 1'b1;
    end
  end

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp or fabric_checked) begin
    if (fabric_checked) begin
      if ($isunknown(ahb_hrdata)) error($sformatf("ahb_hrdata is unknown: %h", ahb_hrdata));
      if ($isunknown(ahb_hreadyout)) error($sformatf("ahb_hreadyout is unknown: %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) error($sformatf("ahb_hresp is unknown: %b", ahb_hresp));
    end
  end

  // Count the cycles in which outputs were watched
  always @(negedge clk) begin
    if (router_checked) begin
      router_samples++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_samples++;
    end
  end

  // Region outputs forced unknown from the start
  `include "region_outputs.svh"

  // Seed the allocator flags without reset halfway through the reset
  // Seeded at time 0 they would load unknowns again from the flops that the reset has not yet cleared.
`ifdef XCHECK_NETLIST
  integer flag_seed;
  `include "seeded_flags.svh"

  initial begin
    if (!$value$plusargs("seed=%d", flag_seed)) begin
      flag_seed = 1;
    end
    repeat (RESET_CLK_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    if ($test$plusargs("unseeded")) begin
      $display("check: [%t] allocator flags without reset left unknown", $realtime);
    end else begin
      $display("check: [%t] allocator flags without reset seeded from seed %0d", $realtime, flag_seed);
      seed_flags();
    end
  end
`endif

  function automatic int key_of(input logic [127:0] flit);
    return (int'(flit[127:125]) * 8 + int'(flit[121:119])) * 4 + int'(flit[124:122]);
  endfunction

  // Keep every flit that a neighbour sends, in order
  always @(posedge clk) begin
    int key;
    logic [127:0] record;
    for (int p = 0; p < 4; p++) begin
      if (sent_valid[p]) begin
        key = key_of(sent_flit[p]);
        if (queue_tail[key] - queue_head[key] >= QUEUE_DEPTH) begin
          error($sformatf("expected queue %0d overflows", key));
        end else begin
          record = sent_flit[p];
          if (corrupt_record && flits_sent == 100) begin
            record[40] = ~record[40];
            $display("check: payload bit 40 of the 100th flit flipped in the expected queue");
          end
          queue_flit[key * QUEUE_DEPTH + queue_tail[key] % QUEUE_DEPTH] = record;
          queue_tail[key]++;
          flits_sent++;
        end
      end
    end
  end

  // Match every flit that a neighbour receives against the oldest of its queue
  // The router rewrites the VC field, so bits 11:9 are compared only for range and packet continuity.
  always @(posedge clk) begin
    int key;
    int out_vc;
    logic [127:0] expected;
    logic [127:0] got;
    for (int p = 0; p < 4; p++) begin
      if (received_valid[p]) begin
        got = received_flit[p];
        key = key_of(got);
        out_vc = int'(got[11:9]);
        flits_received++;
        if (int'(got[124:122]) != p || got[127:125] > 3'd3) begin
          error($sformatf("port %0d received a flit that was not meant for it: %h", p, got));
        end else if (queue_head[key] == queue_tail[key]) begin
          error($sformatf("port %0d received a flit that no neighbour sent: %h", p, got));
        end else begin
          expected = queue_flit[key * QUEUE_DEPTH + queue_head[key] % QUEUE_DEPTH];
          queue_head[key]++;
          if ({got[127:12], got[8:0]} !== {expected[127:12], expected[8:0]}) begin
            error($sformatf("port %0d received %h, expected %h", p, got, expected));
          end
          if (out_vc >= num_vcs) begin
            error($sformatf("port %0d received a flit on VC %0d", p, out_vc));
          end else if (got[14]) begin
            if (open_key[p][out_vc] >= 0) begin
              error($sformatf("port %0d VC %0d: head inside an open packet", p, out_vc));
            end
            open_key[p][out_vc] = got[13] ? -1 : key;
          end else begin
            if (open_key[p][out_vc] != key) begin
              error($sformatf("port %0d VC %0d: body flit of another packet", p, out_vc));
            end
            if (got[13]) begin
              open_key[p][out_vc] = -1;
            end
          end
          if (got[13]) begin
            pair_packets[got[127:125]][p]++;
          end
        end
      end
    end
  end

  // Read one register through AHB-Lite, with the address phase held until it is taken
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      error($sformatf("register read of %h got an ERROR response", address));
    end
  endtask

  // Write one register, with the data phase after the address phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    if (ahb_hresp !== 1'b0) begin
      error($sformatf("register write of %h got an ERROR response", address));
    end
  endtask

  // Poll LOC_STATUS until it shows a state
  task automatic wait_state(input logic [2:0] state);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = '1;
    while (data[2:0] !== state && polls < STATE_POLLS) begin
      ahb_read(ADDR_LOC_STATUS, data);
      polls++;
    end
    if (data[2:0] !== state) begin
      error($sformatf("LOC_STATUS stays at %0d, never %0d", data[2:0], state));
    end else begin
      $display("check: [%t] LOC_STATUS reads state %0d", $realtime, state);
    end
  endtask

  task automatic check_off();
    logic [31:0] data;
    ahb_read(ADDR_LOC_STATUS, data);
    status_reads++;
    if (data[2:0] !== STATE_OFF) begin
      error($sformatf("LOC_STATUS reads state %0d, not OFF", data[2:0]));
    end
  endtask

  initial begin
    logic [31:0] data;
    int waited;
    int quiet;
    $timeformat(-9, 2, " ns", 0);
    errors = 0;
    chain_end_unknown = 0;
    chain_end_bits = '0;
    router_samples = 0;
    fabric_samples = 0;
    status_reads = 0;
    flits_sent = 0;
    flits_received = 0;
    router_checked = 1'b0;
    fabric_checked = 1'b0;
    num_vcs = 1;
    packets = 0;
    for (int k = 0; k < KEYS; k++) begin
      queue_head[k] = 0;
      queue_tail[k] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 8; v++) begin
        open_key[p][v] = -1;
      end
      for (int d = 0; d < 4; d++) begin
        pair_packets[p][d] = 0;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
    neighbour_rst_n = 1'b0;
    port_off = 1'b1;
    power_cycle = $test$plusargs("power_cycle");
    corrupt_record = $test$plusargs("corrupt_record");
    if (!power_cycle) begin
      force_region();
    end

    // Open one clamp on request, to show that an unknown then reaches a pin
    if ($value$plusargs("open_clamp=%s", open_clamp)) begin
      force dut.clamp_open[6] = 1'b1;
      $display("check: clamp enable 6 (loc_out_flit, first group) forced open");
    end

    // Apply both resets for their minimum length and start checking at the end of each
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
        repeat (RESET_END_EDGE) @(posedge clk);
        router_checked = 1'b1;
      end
      begin
        repeat (RESET_FABRIC_CYCLES) @(posedge fabric_clk);
        #0.2 fabric_rst_n = 1'b1;
        repeat (RESET_END_EDGE) @(posedge fabric_clk);
        fabric_checked = 1'b1;
      end
    join
    $display("check: [%t] resets ended, always-on outputs watched", $realtime);
`ifdef XCHECK_NETLIST
    check_flags_known();
`endif

    // Learn the VC count and check that the port is off
    ahb_read(ADDR_NODE, data);
    num_vcs = int'(data[19:16]);
    $display("check: NODE reads %h, %0d VCs", data, num_vcs);
    if (num_vcs < 2 || num_vcs > 6 || data[1:0] !== 2'd1 || data[9:8] !== 2'd1) begin
      error("NODE register does not give node (1, 1) and a VC count from 2 to 6");
      num_vcs = 4;
    end
    check_off();

    // Power the port up and down through the register port before the region goes dark
    if (power_cycle) begin
      port_off = 1'b0;
      ahb_write(ADDR_LOC_CMD, 32'd2);
      wait_state(STATE_ON);
      if (loc_ready !== 1'b1 || loc_stop_req !== 1'b0) begin
        error($sformatf("port ON with loc_ready %b and loc_stop_req %b", loc_ready, loc_stop_req));
      end
      ahb_write(ADDR_LOC_CMD, 32'd1);
      wait_state(STATE_OFF);
      port_off = 1'b1;
      force_region();
    end
    check_region_forced();
    $display("check: [%t] region outputs read unknown", $realtime);

    // Start the neighbours and wait for every link
    neighbour_rst_n = 1'b1;
    waited = 0;
    while (!(link_up[0] && link_up[1] && link_up[2] && link_up[3]) && waited < LINK_UP_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= LINK_UP_CYCLES) begin
      error("links not up");
    end
    ahb_read(ADDR_LINK_STATUS, data);
    $display("check: [%t] LINK_STATUS reads %h", $realtime, data);
    if (data[3:0] !== 4'hf) begin
      error("LINK_STATUS does not show all four links up");
    end

    // Send through traffic and poll the port state while it runs
    packets = PACKETS;
    $display("check: [%t] each neighbour sends %0d packets to the other three ports", $realtime, PACKETS);
    waited = 0;
    quiet = 0;
    fork
      begin
        while (waited < DRAIN_CYCLES) begin
          @(posedge clk);
          waited++;
          if (waited % 1000 == 0) begin
            $display("check: [%t] %0d flits sent, %0d received", $realtime, flits_sent, flits_received);
          end
          if (packets_started[0] + packets_started[1] + packets_started[2] + packets_started[3] == 4 * PACKETS
              && flits_received == flits_sent) begin
            quiet++;
          end else begin
            quiet = 0;
          end
          if (quiet >= QUIET_CYCLES) begin
            break;
          end
        end
      end
      begin
        repeat (8) begin
          repeat (100) @(posedge fabric_clk);
          check_off();
        end
      end
    join
    repeat (50) @(posedge clk);
    check_region_forced();

    // Every queue must be empty
    for (int k = 0; k < KEYS; k++) begin
      if (queue_head[k] != queue_tail[k]) begin
        error($sformatf("%0d flits from port %0d VC %0d to port %0d never arrived", queue_tail[k] - queue_head[k],
                        k / 32, (k / 4) % 8, k % 4));
      end
    end
    for (int s = 0; s < 4; s++) begin
      $display("check: packets from port %0d to ports 0-3: %0d %0d %0d %0d", s, pair_packets[s][0], pair_packets[s][1],
               pair_packets[s][2], pair_packets[s][3]);
      for (int d = 0; d < 4; d++) begin
        if (d != s && pair_packets[s][d] == 0) begin
          error($sformatf("no packet went from port %0d to port %0d", s, d));
        end
      end
      errors += neighbour_errors[s];
    end
    $display("check: %0d flits sent, %0d received, %0d LOC_STATUS reads, %0d router and %0d fabric cycles watched",
             flits_sent, flits_received, status_reads, router_samples, fabric_samples);
    if (SCAN_JUDGED != '1 || SCAN_JUDGED_UP != '1) begin
      $display("check: scan_out judged on bits %b while the port is off and %b while it is up, %0d changes %s (bits %b)",
               SCAN_JUDGED, SCAN_JUDGED_UP, chain_end_unknown, "with an unknown chain end not judged", chain_end_bits);
    end
    $display("xcheck_isolation: flits %0d errors %0d", flits_received, errors);
    $finish;
  end

endmodule
