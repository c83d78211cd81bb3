// Router reset and restart testbench

`timescale 1ns / 1ps

module router_fault_tb;
  import router_pkg::*;
  import router_model_pkg::*;
  import router_tb_pkg::*;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int RST_CYCLES = 16;
  localparam int FABRIC_RST_CYCLES = 8;
  localparam int RESET_END_EDGE = 4;
  localparam int MAX_WAITS = 60;
  localparam int FAR_RUN = 3;

  // Releases and assertions are kept this far from the other clock's edges, so that no edge meets a reset pin change
  localparam real EDGE_GUARD_NS = 0.02;
  localparam real SWEEP_STEP_NS = 0.097;

  real period_ns = 0.941;
  string test_name = "cmd_reset";
  string side = "both";
  longint max_cycles = 20000;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] node_x_pin;
  logic [1:0] node_y_pin;

  logic [159:0] hop_rx [4];
  logic [159:0] hop_tx [4];

  logic loc_in_valid;
  logic [127:0] loc_in_flit;
  logic loc_in_credit;
  logic [2:0] loc_in_credit_vc;
  logic loc_out_valid;
  logic [127:0] loc_out_flit;
  logic loc_out_credit;
  logic [2:0] loc_out_credit_vc;
  logic loc_ready;
  logic loc_stop_req;
  logic loc_stop_ack;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic [10:0] scan_in = 11'd0;
  logic [10:0] scan_out;

  // Far end controls and state
  logic far_hold [4];
  logic far_send_valid [4];
  logic [127:0] far_send_flit [4];
  int far_state [4];
  int far_restarts [4];
  int far_queued [4];
  int far_held [4][NUM_VCS];
  int far_flits [4];
  int far_heads [4];
  int far_poisoned [4];
  int far_open [4];

  assign node_x_pin = 2'(node_x);
  assign node_y_pin = 2'(node_y);

  router_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .test_mode        (test_mode),
    .node_x           (node_x_pin),
    .node_y           (node_y_pin),
    .hop_n_rx_word    (hop_rx[0]),
    .hop_n_tx_word    (hop_tx[0]),
    .hop_e_rx_word    (hop_rx[1]),
    .hop_e_tx_word    (hop_tx[1]),
    .hop_s_rx_word    (hop_rx[2]),
    .hop_s_tx_word    (hop_tx[2]),
    .hop_w_rx_word    (hop_rx[3]),
    .hop_w_tx_word    (hop_tx[3]),
    .loc_in_valid     (loc_in_valid),
    .loc_in_flit      (loc_in_flit),
    .loc_in_credit    (loc_in_credit),
    .loc_in_credit_vc (loc_in_credit_vc),
    .loc_out_valid    (loc_out_valid),
    .loc_out_flit     (loc_out_flit),
    .loc_out_credit   (loc_out_credit),
    .loc_out_credit_vc(loc_out_credit_vc),
    .loc_ready        (loc_ready),
    .loc_stop_req     (loc_stop_req),
    .loc_stop_ack     (loc_stop_ack),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Far ends, chiplet and bus master
  for (genvar p = 0; p < 4; p++) begin : g_far_end
    router_fault_far_end u_far_end (
      .clk        (clk),
      .port_index (3'(p)),
      .hold_reset (far_hold[p]),
      .send_valid (far_send_valid[p]),
      .send_flit  (far_send_flit[p]),
      .dut_tx_word(hop_tx[p]),
      .dut_rx_word(hop_rx[p]),
      .link_state (far_state[p]),
      .restarts   (far_restarts[p]),
      .queued     (far_queued[p]),
      .held       (far_held[p]),
      .flits_in   (far_flits[p]),
      .heads_in   (far_heads[p]),
      .poisoned_in(far_poisoned[p]),
      .open_in    (far_open[p])
    );
  end

  router_tb_chiplet u_chiplet (
    .clk              (clk),
    .loc_in_valid     (loc_in_valid),
    .loc_in_flit      (loc_in_flit),
    .loc_in_credit    (loc_in_credit),
    .loc_in_credit_vc (loc_in_credit_vc),
    .loc_out_valid    (loc_out_valid),
    .loc_out_flit     (loc_out_flit),
    .loc_out_credit   (loc_out_credit),
    .loc_out_credit_vc(loc_out_credit_vc),
    .loc_ready        (loc_ready),
    .loc_stop_req     (loc_stop_req),
    .loc_stop_ack     (loc_stop_ack)
  );

  router_tb_ahb_master u_ahb (
    .hclk     (fabric_clk),
    .hresetn  (fabric_rst_n),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hwdata   (ahb_hwdata),
    .hrdata   (ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, max_cycles));
    end
  end

  // Edge times and the end of each side's reset
  realtime clk_edge_time;
  realtime clk_period_seen;
  realtime fabric_edge_time;
  realtime rst_end_time;
  realtime sample_time;
  int rst_edges_after;
  int rst_edges_low;
  int fabric_reset_edges;
  int ready_rises;
  bit ready_prev;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    if (!rst_n) begin
      rst_edges_after = 0;
      rst_edges_low++;
    end else begin
      rst_edges_low = 0;
      if (rst_edges_after < RESET_END_EDGE) begin
        rst_edges_after++;
        if (rst_edges_after == RESET_END_EDGE) begin
          rst_end_time = $realtime;
        end
      end
    end
    if (loc_ready && !ready_prev) begin
      ready_rises++;
    end
    ready_prev = loc_ready;

    // Quiet pins from the second edge after rst_n asserts
    if (judge && rst_edges_low >= 3) begin
      if (loc_ready || !loc_stop_req || loc_in_credit || loc_in_credit_vc != 3'd0 || loc_out_valid || loc_out_flit != 128'd0) begin
        fail($sformatf("local port not OFF and clamped while rst_n is asserted (loc_ready %0d, loc_stop_req %0d)", loc_ready,
                       loc_stop_req));
      end
      for (int p = 0; p < 4; p++) begin
        if (hop_tx[p] != 160'd0) begin
          fail($sformatf("%s hop port sent a word that is not all-zero while rst_n is asserted", port_name(p)));
        end
      end
    end
  end

  // Address phases as the register port samples them
  always @(posedge fabric_clk) begin
    fabric_edge_time = $realtime;
    if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
      sample_time = $realtime;
    end
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
    if (judge && fabric_reset_edges >= 3 && (!ahb_hreadyout || ahb_hresp)) begin
      fail("register port not idle (HREADYOUT 1, HRESP 0) while fabric_rst_n is asserted");
    end
  end

  // Shared tasks

  task automatic tick(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fabric_tick(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  // Next edge at or after a time, from the last edge seen and the period
  function automatic realtime edge_at_or_after(input realtime last_edge, input real period, input realtime when);
    int count;
    count = int'($ceil((when - last_edge) / period - 1.0e-6));
    if (count < 0) begin
      count = 0;
    end
    return last_edge + period * real'(count);
  endfunction

  // Move a time off the edges of a clock
  function automatic realtime off_edge(input realtime when, input realtime last_edge, input real period);
    real phase;
    phase = (when - last_edge) - period * $floor((when - last_edge) / period);
    if (phase < EDGE_GUARD_NS || phase > period - EDGE_GUARD_NS) begin
      return when + 2.0 * EDGE_GUARD_NS;
    end
    return when;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // Register port through the bus master model
  task automatic launch(input bit write, input logic [11:0] addr, input logic [31:0] data);
    ahb_write[0] = write;
    ahb_addr[0] = addr;
    ahb_wdata[0] = data;
    ahb_size[0] = 3'd2;
    ahb_gap[0] = 0;
    ahb_unselected[0] = 1'b0;
    ahb_count = 1;
    ahb_aborted = 1'b0;
    ahb_start = 1'b1;
  endtask

  task automatic finish_access(input string what);
    int waited;
    waited = 0;
    while (ahb_start || ahb_busy) begin
      @(posedge fabric_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: register access did not finish", what));
      end
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output int waits);
    @(posedge fabric_clk);
    launch(write, addr, wdata);
    finish_access($sformatf("access to 0x%03h", addr));
    if (ahb_aborted || !ahb_done[0]) begin
      fail($sformatf("register access to 0x%03h did not complete", addr));
    end
    if (ahb_resp[0]) begin
      fail($sformatf("register access to 0x%03h got ERROR", addr));
    end
    rdata = ahb_rdata[0];
    waits = ahb_waits[0];
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int waits;
    reg_access(1'b0, addr, 32'd0, data, waits);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  // Poll LOC_STATUS until no command is in progress
  task automatic settled_state(input string what, output int state);
    logic [31:0] data;
    longint start;
    start = cycle;
    reg_read(ADDR_LOC_STATUS, data);
    while (data[8]) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%s: LOC_STATUS still 0x%08h after %0d cycles", what, data, cycle - start));
      end
      reg_read(ADDR_LOC_STATUS, data);
    end
    state = int'(data[2:0]);
    if (data != 32'(state) || (state != LOC_OFF && state != LOC_ON)) begin
      fail($sformatf("%s: LOC_STATUS reads 0x%08h with no command in progress", what, data));
    end
    if (loc_ready != (state == LOC_ON)) begin
      fail($sformatf("%s: local port state %0d with loc_ready %0d", what, state, loc_ready));
    end
  endtask

  function automatic string port_state_name(input int state);
    return state == LOC_ON ? "ON" : "OFF";
  endfunction

  // Far ends in RUN on the given links, then LINK_STATUS showing them
  task automatic wait_links(input int mask, input string what);
    longint start;
    logic [31:0] data;
    bit up;
    start = cycle;
    do begin
      tick(4);
      up = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p] && far_state[p] != FAR_RUN) begin
          up = 1'b0;
        end
      end
      if (cycle - start > 1000) begin
        fail($sformatf("%s: far ends in states %0d %0d %0d %0d after %0d cycles", what, far_state[0], far_state[1],
                       far_state[2], far_state[3], cycle - start));
      end
    end while (!up);
    reg_read(ADDR_LINK_STATUS, data);
    while (data != 32'(mask)) begin
      if (cycle - start > 1000) begin
        fail($sformatf("%s: LINK_STATUS reads 0x%08h, expected 0x%08h", what, data, mask));
      end
      reg_read(ADDR_LINK_STATUS, data);
    end
  endtask

  task automatic far_send(input int p, input logic [127:0] flit);
    @(negedge clk);
    far_send_valid[p] = 1'b1;
    far_send_flit[p] = flit;
    @(negedge clk);
    far_send_valid[p] = 1'b0;
  endtask

  // Both resets from power-on, with the chosen far ends released with the router
  task automatic start_up(input int links);
    note($sformatf("%s: reset, node (%0d,%0d), %0d VCs, %0d credits per hop VC, clk %0.3f ns, fabric_clk %0.3f ns", test_name,
                   node_x, node_y, NUM_VCS, HOP_CREDITS, period_ns, FABRIC_PERIOD_NS));
    // Judge the pins only once both resets have passed their synchronizers from power-on
    tick(12);
    judge = 1'b1;
    tick(4);
    #(FABRIC_PERIOD_NS * 0.3);
    fabric_rst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      far_hold[p] = !links[p];
    end
    tick(8);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    if (links != 0) begin
      wait_links(links, "start");
      note($sformatf("links up, LINK_STATUS 0x%01h", links));
    end else begin
      tick(RESET_END_EDGE + 2);
    end
    reg_expect(ADDR_ID, ID_VALUE, "start");
  endtask

  // LOC_CMD across the release of rst_n

  int sweep_discarded;
  int sweep_carried;
  int sweep_free;

  task automatic cmd_point(input int index, input real offset);
    realtime now;
    realtime planned;
    realtime release_time;
    realtime drive_edge;
    realtime sampled;
    real from_end;
    int rises_before;
    int state;
    logic [31:0] data;
    string rule;
    string outcome;
    string where;

    // Hold rst_n low for 20 cycles
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    tick(20);

    // Plan the sample edge and the release
    now = $realtime;
    planned = edge_at_or_after(fabric_edge_time, FABRIC_PERIOD_NS, now + 0.3 + (offset > 0.0 ? offset : 0.0));
    if (planned - FABRIC_PERIOD_NS < now + 0.3) begin
      planned = planned + FABRIC_PERIOD_NS;
    end
    release_time = off_edge(planned - offset, clk_edge_time, clk_period_seen);
    drive_edge = planned - FABRIC_PERIOD_NS;
    rises_before = ready_rises;
    sample_time = 0.0;
    fork
      begin
        wait_until(drive_edge - 0.1);
        launch(1'b1, ADDR_LOC_CMD, 32'd2);
      end
      begin
        wait_until(release_time);
        rst_n = 1'b1;
      end
    join
    finish_access("cmd_reset write");
    sampled = sample_time;
    if (ahb_aborted || !ahb_done[0] || ahb_resp[0]) begin
      fail("cmd_reset: LOC_CMD write did not complete with OKAY");
    end
    if (sampled < planned - 0.001 || sampled > planned + 0.001) begin
      fail($sformatf("cmd_reset: address phase sampled at %0.3f ns, planned %0.3f ns", sampled, planned));
    end

    // Let a power-up run through WAKE to ON
    tick(WAKE_CYCLES + 4 + 16);
    reg_read(ADDR_LOC_STATUS, data);
    state = int'(data[2:0]);
    if (data != 32'(LOC_OFF) && data != 32'(LOC_ON)) begin
      fail($sformatf("cmd_reset: LOC_STATUS reads 0x%08h after the write, expected OFF or ON", data));
    end
    if (loc_ready != (state == LOC_ON) || (state == LOC_OFF && ready_rises != rises_before)) begin
      fail($sformatf("cmd_reset: LOC_STATUS state %0d, loc_ready %0d, %0d rises of loc_ready", state, loc_ready,
                     ready_rises - rises_before));
    end

    // Judge against the router side's end of reset
    // A write sampled in the clk cycle after the end of reset may go either way, and one sampled later must be carried out.
    from_end = sampled - rst_end_time;
    if (from_end < -0.001) begin
      rule = "must be discarded";
      where = "before it";
    end else if (from_end <= clk_period_seen + 0.001) begin
      rule = "either";
      where = "in the clk cycle after it";
    end else begin
      rule = "must be carried out";
      where = $sformatf("fabric edge %0d after it", int'($ceil(from_end / FABRIC_PERIOD_NS - 1.0e-6)));
    end
    outcome = state == LOC_ON ? "carried out" : "discarded";
    note($sformatf("cmd_reset: point %0d, sampled %0.3f ns from the rst_n release, %0.3f ns from the router's end of reset (%s): %s, %s",
                   index, sampled - release_time, from_end, where, outcome, rule));
    if (rule == "must be discarded" && state != LOC_OFF) begin
      fail($sformatf("cmd_reset: LOC_CMD write sampled %0.3f ns before the router side left reset was carried out", -from_end));
    end
    if (rule == "must be carried out" && state != LOC_ON) begin
      fail($sformatf("cmd_reset: LOC_CMD write sampled %0.3f ns after the router side left reset was discarded", from_end));
    end
    if (rule == "either") begin
      sweep_free++;
    end else if (state == LOC_ON) begin
      sweep_carried++;
    end else begin
      sweep_discarded++;
    end
  endtask

  task automatic run_cmd_reset();
    int points;
    max_cycles = 30000;
    start_up(0);
    reg_expect(ADDR_LOC_STATUS, 32'(LOC_OFF), "cmd_reset start");
    points = int'($floor(15.0 / SWEEP_STEP_NS)) + 1;
    note($sformatf("cmd_reset: %0d points, address phase from -3 ns to +12 ns around the rst_n release", points));
    for (int k = 0; k < points; k++) begin
      cmd_point(k, -3.0 + SWEEP_STEP_NS * real'(k));
    end
    note($sformatf("cmd_reset: %0d discarded and %0d carried out as required, %0d in the free window", sweep_discarded,
                   sweep_carried, sweep_free));
    if (sweep_discarded == 0 || sweep_carried == 0) begin
      fail("cmd_reset: the sweep missed one side of the window");
    end
  endtask

  // Restart credits on the west link

  function automatic int far_value(input string field, input int p);
    case (field)
      "heads": return far_heads[p];
      "open": return far_open[p];
      "poisoned": return far_poisoned[p];
      "restarts": return far_restarts[p];
      default: return far_state[p];
    endcase
  endfunction

  task automatic wait_for(input string field, input int p, input int target, input int timeout);
    longint start;
    start = cycle;
    while (far_value(field, p) != target) begin
      tick(1);
      if (cycle - start > timeout) begin
        fail($sformatf("%s far end: %s is %0d after %0d cycles, expected %0d", port_name(p), field, far_value(field, p),
                       timeout, target));
      end
    end
  endtask

  // Wait until a far end has seen no new credit for a while
  task automatic credits_settle(input int p);
    int total;
    int previous;
    int quiet;
    longint start;
    start = cycle;
    previous = -1;
    quiet = 0;
    while (quiet < 64) begin
      tick(1);
      total = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        total += far_held[p][v];
      end
      quiet = total == previous ? quiet + 1 : 0;
      previous = total;
      if (cycle - start > 2000) begin
        fail($sformatf("%s far end: credits still arriving after %0d cycles", port_name(p), cycle - start));
      end
    end
  endtask

  task automatic run_restart_credits();
    localparam int W = int'(ROUTE_WEST);
    localparam int E = int'(ROUTE_EAST);
    int restarts_before;
    logic [31:0] data;
    max_cycles = 6000;
    start_up(4'hF);

    // Open a packet on every west input VC, heads bound east
    note($sformatf("restart_credits: open one packet on each of the %0d west input VCs, heads to the east", NUM_VCS));
    for (int v = 0; v < NUM_VCS; v++) begin
      far_send(W, make_flit(v + 1, 0, 2, v, 3, node_y, v));
    end
    wait_for("heads", E, NUM_VCS, 400);
    wait_for("open", E, NUM_VCS, 50);
    credits_settle(W);
    for (int v = 0; v < NUM_VCS; v++) begin
      if (far_held[W][v] != HOP_CREDITS) begin
        fail($sformatf("restart_credits: west far end holds %0d credits on VC %0d before the restart, expected %0d",
                       far_held[W][v], v, HOP_CREDITS));
      end
    end

    // Reset the west far end and restart the link at once
    note("restart_credits: west far end reset for 16 cycles, then INIT with seen = 0");
    restarts_before = far_restarts[W];
    far_hold[W] = 1'b1;
    tick(16);
    far_hold[W] = 1'b0;
    wait_for("restarts", W, restarts_before + 1, 10);
    wait_for("state", W, FAR_RUN, 100);
    note("restart_credits: west link back in RUN");

    // Let the poisoned tails reach the east and the credits come back
    wait_for("poisoned", E, NUM_VCS, 400);
    wait_for("open", E, 0, 50);
    credits_settle(W);

    // Every VC back at its free space
    for (int v = 0; v < NUM_VCS; v++) begin
      note($sformatf("restart_credits: west far end holds %0d credits on VC %0d", far_held[W][v], v));
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      if (far_held[W][v] != HOP_CREDITS) begin
        fail($sformatf("restart_credits: west far end holds %0d credits on VC %0d after the restart, expected %0d",
                       far_held[W][v], v, HOP_CREDITS));
      end
    end
    if (far_flits[E] != 2 * NUM_VCS || far_heads[E] != NUM_VCS) begin
      fail($sformatf("restart_credits: east far end took %0d flits and %0d heads, expected %0d and %0d", far_flits[E],
                     far_heads[E], 2 * NUM_VCS, NUM_VCS));
    end
    reg_read(12'(int'(ADDR_LINK_N) + 4 * W), data);
    note($sformatf("restart_credits: LINK_W counts %0d CRC errors and %0d replays", data[15:0], data[31:16]));
    wait_links(4'hF, "restart_credits end");
  endtask

  // Resets of one side of the register crossing

  // rst_n alone, asserted while a read of LINK_STATUS crosses
  task automatic router_reset_point(input real delay, input logic [31:0] link_value, output logic [31:0] result);
    realtime drive_edge;
    realtime assert_time;

    @(posedge fabric_clk);
    #0.1;
    drive_edge = fabric_edge_time + FABRIC_PERIOD_NS;
    launch(1'b0, ADDR_LINK_STATUS, 32'd0);
    assert_time = off_edge(drive_edge + FABRIC_PERIOD_NS + delay, clk_edge_time, clk_period_seen);
    fork
      begin
        wait_until(assert_time);
        rst_n = 1'b0;
        #(period_ns * RST_CYCLES);
        rst_n = 1'b1;
      end
      begin
        finish_access("crossing_resets read");
      end
    join
    if (ahb_aborted || !ahb_done[0] || ahb_resp[0]) begin
      fail("crossing_resets: LINK_STATUS read under rst_n did not complete with OKAY");
    end
    result = ahb_rdata[0];
    if (result != link_value && result != 32'd0) begin
      fail($sformatf("crossing_resets: LINK_STATUS read with rst_n asserted %0.3f ns after its address phase returned 0x%08h, expected 0x%08h from before the reset or 0x00000000 from after it",
                     delay, result, link_value));
    end

    // Register port working again
    tick(RESET_END_EDGE + 1);
    reg_expect(ADDR_ID, ID_VALUE, "crossing_resets after rst_n");
    wait_links(4'hF, "crossing_resets after rst_n");
  endtask

  // fabric_rst_n alone, asserted while a LOC_CMD write crosses
  int writes_cut;
  int writes_done;

  task automatic fabric_reset_point(input real delay, inout int state);
    realtime drive_edge;
    realtime assert_time;
    realtime release_time;
    realtime end_edge;
    int command;
    int commanded;
    int state_after;
    bit completed;

    // Start the command and assert fabric_rst_n during it
    command = state == LOC_ON ? 1 : 2;
    commanded = state == LOC_ON ? LOC_OFF : LOC_ON;
    @(posedge fabric_clk);
    #0.1;
    drive_edge = fabric_edge_time + FABRIC_PERIOD_NS;
    launch(1'b1, ADDR_LOC_CMD, 32'(command));
    assert_time = off_edge(drive_edge + FABRIC_PERIOD_NS + delay, fabric_edge_time, FABRIC_PERIOD_NS);
    fork
      begin
        wait_until(assert_time);
        fabric_rst_n = 1'b0;
        #(FABRIC_PERIOD_NS * FABRIC_RST_CYCLES);
        fabric_rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        finish_access("crossing_resets write");
        completed = ahb_done[0] && !ahb_aborted;
      end
    join
    if (completed) begin
      writes_done++;
    end else begin
      writes_cut++;
    end

    // Read ID in the first cycle after the register port leaves reset
    end_edge = edge_at_or_after(fabric_edge_time, FABRIC_PERIOD_NS, release_time) + FABRIC_PERIOD_NS * (RESET_END_EDGE - 1);
    wait_until(end_edge - FABRIC_PERIOD_NS - 0.1);
    sample_time = 0.0;
    launch(1'b0, ADDR_ID, 32'd0);
    finish_access("crossing_resets first read");
    if (sample_time < end_edge - 0.001 || sample_time > end_edge + 0.001) begin
      fail($sformatf("crossing_resets: first read after fabric_rst_n sampled at %0.3f ns, planned %0.3f ns", sample_time,
                     end_edge));
    end
    if (ahb_aborted || !ahb_done[0] || ahb_resp[0] || ahb_rdata[0] != ID_VALUE) begin
      fail($sformatf("crossing_resets: ID read in the first cycle after fabric_rst_n returned 0x%08h, resp %0d", ahb_rdata[0],
                     ahb_resp[0]));
    end

    // Check that the port is in one of the two states
    settled_state("crossing_resets after fabric_rst_n", state_after);
    if (state_after != state && state_after != commanded) begin
      fail($sformatf("crossing_resets: local port state %0d after a command for %0d from %0d", state_after, commanded, state));
    end
    state = state_after;
  endtask

  task automatic run_crossing_resets();
    max_cycles = 40000;
    start_up(4'hF);
    if (side != "fabric") begin
      sweep_router_reset();
    end
    if (side != "router") begin
      sweep_fabric_reset();
    end
  endtask

  // Measure the read and then sweep rst_n across its wait states
  task automatic sweep_router_reset();
    logic [31:0] link_value;
    logic [31:0] result;
    int waits;
    int points;
    int from_before;
    int from_after;
    reg_access(1'b0, ADDR_LINK_STATUS, 32'd0, link_value, waits);
    if (link_value != 32'hF) begin
      fail($sformatf("crossing_resets: LINK_STATUS reads 0x%08h with every link up", link_value));
    end
    if (waits > MAX_WAITS) begin
      fail($sformatf("crossing_resets: LINK_STATUS read took %0d wait states", waits));
    end
    points = int'($floor(real'(waits + 3) * FABRIC_PERIOD_NS / SWEEP_STEP_NS)) + 1;
    note($sformatf("crossing_resets: LINK_STATUS read with %0d wait states, rst_n asserted at %0d points from a cycle before it to its end", waits,
                   points));
    from_before = 0;
    from_after = 0;
    for (int k = 0; k < points; k++) begin
      router_reset_point(SWEEP_STEP_NS * real'(k) - FABRIC_PERIOD_NS, link_value, result);
      if (result == link_value) begin
        from_before++;
      end else begin
        from_after++;
      end
      if (k % 20 == 19 || k == points - 1) begin
        note($sformatf("crossing_resets: %0d of %0d rst_n points, %0d reads gave the value before the reset, %0d after it", k + 1,
                       points, from_before, from_after));
      end
    end
  endtask

  // Measure the write and then sweep fabric_rst_n across its wait states
  task automatic sweep_fabric_reset();
    logic [31:0] unused;
    int waits;
    int points;
    int state;
    int changes;
    int previous;
    reg_access(1'b1, ADDR_LOC_CMD, 32'd2, unused, waits);
    tick(WAKE_CYCLES + 4 + 8);
    settled_state("crossing_resets power-up", state);
    if (state != LOC_ON) begin
      fail($sformatf("crossing_resets: local port state %0d after a power-up", state));
    end
    points = int'($floor(real'(waits + 3) * FABRIC_PERIOD_NS / SWEEP_STEP_NS)) + 1;
    note($sformatf("crossing_resets: LOC_CMD write with %0d wait states, fabric_rst_n asserted at %0d points from a cycle before it to its end", waits,
                   points));
    changes = 0;
    for (int k = 0; k < points; k++) begin
      previous = state;
      fabric_reset_point(SWEEP_STEP_NS * real'(k) - FABRIC_PERIOD_NS, state);
      if (state != previous) begin
        changes++;
      end
      if (k % 20 == 19 || k == points - 1) begin
        note($sformatf("crossing_resets: %0d of %0d fabric_rst_n points, %0d writes cut and %0d completed, %0d commands carried out, port now %s",
                       k + 1, points, writes_cut, writes_done, changes, port_state_name(state)));
      end
    end
    if (writes_cut == 0 || writes_done == 0) begin
      fail($sformatf("crossing_resets: %0d writes cut and %0d completed, the sweep missed the write's wait states", writes_cut,
                     writes_done));
    end
  endtask

  // Dispatch

  initial begin
    for (int p = 0; p < 4; p++) begin
      far_hold[p] = 1'b1;
      far_send_valid[p] = 1'b0;
      far_send_flit[p] = 128'd0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("side=%s", side));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("[0] router_fault_tb: test %s, side %s, clk period %0.3f ns", test_name, side, period_ns);
    case (test_name)
      "cmd_reset": run_cmd_reset();
      "restart_credits": run_restart_credits();
      "crossing_resets": run_crossing_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%0d] router_fault_tb: test %s done", cycle, test_name);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
