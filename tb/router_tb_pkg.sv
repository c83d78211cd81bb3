// Testbench environment and scoreboard

package router_tb_pkg;
  import router_pkg::*;
  import router_model_pkg::*;

  localparam int PHY_DELAY = 8;
  localparam int MAX_PACKETS = 32768;
  localparam int NUM_SOURCES = 5;
  localparam int EJECT_SLOTS = 32;

  // Packet flags
  localparam int F_DONE = 1;
  localparam int F_CLOSED = 2;
  localparam int F_CUT_OK = 4;
  localparam int F_DROP_OK = 8;
  localparam int F_TAIL_ACKED = 16;
  localparam int F_SOURCE_CUT = 32;

  // Error kinds for the PHY models
  localparam int E_DATA = 1;
  localparam int E_IDLE = 2;
  localparam int E_CREDIT = 4;
  localparam int E_ACK = 8;
  localparam int E_NACK = 16;
  localparam int E_INIT0 = 32;
  localparam int E_INIT1 = 64;

  // Run state
  longint cycle;
  int node_x = 1;
  int node_y = 1;
  bit failed;
  bit judge;
  bit expect_restart;
  bit local_dropping;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    end
    $finish;
  endfunction

  // Random numbers of the bench, independent of process order
  logic [63:0] rng_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(input int seed);
    rng_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (rng_state == 64'd0) begin
      rng_state = 64'd1;
    end
  endfunction

  function automatic int rnd(input int range);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (range <= 1) begin
      return 0;
    end
    return int'(rng_state[62:32] % 31'(range));
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + rnd(high - low + 1);
  endfunction

  // Traffic sources: 0 to 3 the neighbours, 4 the chiplet
  bit gen_on [NUM_SOURCES];
  int gen_rate [NUM_SOURCES];
  int gen_mode [NUM_SOURCES];
  int gen_out [NUM_SOURCES];
  int gen_vc_mask [NUM_SOURCES];
  int gen_len_min [NUM_SOURCES];
  int gen_len_max [NUM_SOURCES];
  int gen_left [NUM_SOURCES];
  int send_rate [NUM_SOURCES];
  int src_queued [NUM_SOURCES];
  longint src_flits [NUM_SOURCES];

  // Sinks: 0 to 3 the neighbours, 4 the chiplet
  int sink_hold_mask [NUM_SOURCES];
  int sink_single_mask [NUM_SOURCES];
  int sink_gap [NUM_SOURCES];
  int sink_occ [NUM_SOURCES][8];
  longint sink_flits [NUM_SOURCES];
  longint sink_vc_flits [NUM_SOURCES][8];

  // Link models
  bit nb_reset [NUM_HOPS];
  int nb_state [NUM_HOPS];
  int nb_dcredit [NUM_HOPS][8];
  int nb_restarts [NUM_HOPS];
  int nb_zero_words [NUM_HOPS];
  int nb_nacks_sent [NUM_HOPS];
  int nb_replays [NUM_HOPS];
  int nb_timeouts [NUM_HOPS];
  int nb_nacks_clean [NUM_HOPS];
  int mon_nacks [NUM_HOPS];
  int mon_replays [NUM_HOPS];
  int nb_replay_words [NUM_HOPS];
  int mon_replay_words [NUM_HOPS];
  int credit_latency_min [NUM_HOPS];
  int credit_latency_max [NUM_HOPS];
  longint nb_init_cycle [NUM_HOPS];
  int nb_init_seen_sent [NUM_HOPS];
  int nb_up_on_word [NUM_HOPS];
  int nb_credit_in_flight [NUM_HOPS];
  int mon_init_seen [NUM_HOPS];

  // Error injection, into the router (in) and out of it (out)
  int err_in_mask [NUM_HOPS];
  int err_in_left [NUM_HOPS];
  int err_in_rate [NUM_HOPS];
  int err_in_done [NUM_HOPS];
  int err_out_mask [NUM_HOPS];
  int err_out_left [NUM_HOPS];
  int err_out_rate [NUM_HOPS];
  int err_out_done [NUM_HOPS];
  int err_spacing;
  longint err_in_last [NUM_HOPS];
  longint err_out_last [NUM_HOPS];

  // Chiplet model
  int chip_pause_at;
  bit chip_hold;
  int chip_icred [8];

  // Register port transfers
  int ahb_count;
  bit ahb_start;
  bit ahb_busy;
  bit ahb_aborted;
  bit ahb_drive_in_reset;
  longint fabric_cycle;
  bit ahb_write [64];
  logic [11:0] ahb_addr [64];
  logic [2:0] ahb_size [64];
  logic [31:0] ahb_wdata [64];
  int ahb_gap [64];
  bit ahb_unselected [64];
  logic [31:0] ahb_rdata [64];
  bit ahb_resp [64];
  int ahb_waits [64];
  bit ahb_done [64];
  longint ahb_end_cycle [64];
  realtime ahb_addr_time [64];

  // Pin rules that a test switches on
  bit hold_loc_ready;
  bit powerdown_credit_check;
  longint last_delivery;

  // Packet table
  int next_id = 1;
  int p_src [MAX_PACKETS];
  int p_vc [MAX_PACKETS];
  int p_dst [MAX_PACKETS];
  int p_len [MAX_PACKETS];
  int p_dx [MAX_PACKETS];
  int p_dy [MAX_PACKETS];
  int p_user [MAX_PACKETS];
  int p_order [MAX_PACKETS];
  int p_sent [MAX_PACKETS];
  int p_rcvd [MAX_PACKETS];
  int p_flags [MAX_PACKETS];
  int p_out_vc [MAX_PACKETS];
  longint p_t_in [MAX_PACKETS];
  longint p_t_first [MAX_PACKETS];

  int stream_count [NUM_SOURCES][8][NUM_SOURCES];
  int stream_last [NUM_SOURCES][8][NUM_SOURCES];
  int open_pkt [NUM_SOURCES][8];

  int max_latency;
  int poisoned_closes;
  bit check_lowest_vc;

  // Credits after a router reset, where every input VC is empty, must go round-robin
  bit credit_order_check [NUM_HOPS];

  // Destination sweep of gen_mode 3: column and row of the next packet, as dx * 4 + dy
  int sweep_next [NUM_SOURCES];
  int sweep_sent [NUM_SOURCES];

  function automatic int pick_dst_x(input int out_port);
    case (out_port)
      ROUTE_EAST: return rnd_range(node_x + 1, 3);
      ROUTE_WEST: return rnd_range(0, node_x - 1);
      default: return node_x;
    endcase
  endfunction

  function automatic int pick_dst_y(input int out_port);
    case (out_port)
      ROUTE_NORTH: return rnd_range(node_y + 1, 3);
      ROUTE_SOUTH: return rnd_range(0, node_y - 1);
      ROUTE_EAST, ROUTE_WEST: return rnd(4);
      default: return node_y;
    endcase
  endfunction

  function automatic int new_packet(input int src, input int vc, input int out_port, input int len, input int dx = -1,
                                    input int dy = -1);
    int id;
    id = next_id;
    if (id >= MAX_PACKETS) begin
      fail("packet table full");
      return 0;
    end
    next_id++;
    p_src[id] = src;
    p_vc[id] = vc;
    p_dx[id] = dx >= 0 ? dx : pick_dst_x(out_port);
    p_dy[id] = dy >= 0 ? dy : pick_dst_y(out_port);
    p_dst[id] = route(node_x, node_y, p_dx[id], p_dy[id]);
    if (p_dst[id] != out_port) begin
      fail($sformatf("bench picked a destination that does not route to %s", port_name(out_port)));
    end
    p_len[id] = len;
    p_user[id] = rnd(32);
    p_order[id] = stream_count[src][vc][out_port];
    stream_count[src][vc][out_port]++;
    p_sent[id] = 0;
    p_rcvd[id] = 0;
    p_flags[id] = 0;
    p_out_vc[id] = -1;
    if (out_port == PORT_LOCAL && local_dropping) begin
      p_flags[id] |= F_DROP_OK;
    end
    return id;
  endfunction

  function automatic int pick_vc(input int mask);
    int choice;
    int count;
    count = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (mask[v]) begin
        count++;
      end
    end
    if (count == 0) begin
      return 0;
    end
    choice = rnd(count);
    for (int v = 0; v < NUM_VCS; v++) begin
      if (mask[v]) begin
        if (choice == 0) begin
          return v;
        end
        choice--;
      end
    end
    return 0;
  endfunction

  function automatic int pick_out(input int src);
    int out_port;
    case (gen_mode[src])
      0: return gen_out[src];
      default: begin
        for (int tries = 0; tries < 64; tries++) begin
          out_port = rnd(NUM_SOURCES);
          if (allowed(src, out_port) && !(gen_mode[src] == 2 && out_port == PORT_LOCAL)) begin
            return out_port;
          end
        end
        return src == ROUTE_NORTH ? ROUTE_SOUTH : ROUTE_NORTH;
      end
    endcase
  endfunction

  // Make the next packet of a source, or 0
  function automatic int gen_packet(input int src, input int vc);
    int id;
    if (!gen_on[src] || gen_left[src] == 0) begin
      return 0;
    end
    if (gen_mode[src] == 3) begin
      return sweep_packet(src, vc);
    end
    if (gen_left[src] > 0) begin
      gen_left[src]--;
    end
    id = new_packet(src, vc, pick_out(src), rnd_range(gen_len_min[src], gen_len_max[src]));
    return id;
  endfunction

  // Next destination of a sweep that a minimal route can reach from this source, or 0 at the end
  function automatic int sweep_packet(input int src, input int vc);
    int dx;
    int dy;
    int out_port;
    while (sweep_next[src] < 16) begin
      dx = sweep_next[src] / 4;
      dy = sweep_next[src] % 4;
      sweep_next[src]++;
      out_port = route(node_x, node_y, dx, dy);
      if (allowed(src, out_port)) begin
        sweep_sent[src]++;
        return new_packet(src, vc, out_port, rnd_range(gen_len_min[src], gen_len_max[src]), dx, dy);
      end
    end
    return 0;
  endfunction

  function automatic logic [127:0] flit_of(input int id, input int idx);
    return make_flit(id, idx, p_len[id], p_vc[id], p_dx[id], p_dy[id], p_user[id]);
  endfunction

  function automatic void sent(input int id, input int idx, input longint pin_cycle);
    if (idx == 0) begin
      p_t_in[id] = pin_cycle;
      if (p_sent[id] == 0) begin
        p_t_first[id] = pin_cycle;
      end
    end
    if (idx + 1 > p_sent[id]) begin
      p_sent[id] = idx + 1;
    end
  endfunction

  function automatic void tail_acked(input int id);
    p_flags[id] |= F_TAIL_ACKED;
  endfunction

  // A source gave up the rest of a packet
  function automatic void source_cut(input int id);
    p_flags[id] |= F_CUT_OK | F_SOURCE_CUT;
  endfunction

  // Check one flit seen at an output pin
  function automatic void deliver(input int port, input logic [127:0] flit, input longint pin_cycle);
    int vc;
    int id;
    int idx;
    int latency;
    logic [127:0] expected;
    vc = int'(flit[HDR_VC_HI:HDR_VC_LO]);
    if (vc >= NUM_VCS) begin
      fail($sformatf("%s output: flit on VC %0d, which does not exist", port_name(port), vc));
      return;
    end
    if (flit[HDR_POISON]) begin
      id = open_pkt[port][vc];
      if (!is_poison_tail(flit)) begin
        fail($sformatf("%s output VC %0d: poisoned flit is not a bare poisoned tail: %h", port_name(port), vc, flit));
        return;
      end
      if (id == 0) begin
        fail($sformatf("%s output VC %0d: poisoned tail with no open packet", port_name(port), vc));
        return;
      end
      if ((p_flags[id] & F_CUT_OK) == 0) begin
        fail($sformatf("%s output VC %0d: packet %0d closed by a poisoned tail after %0d of %0d flits, with no restart behind it",
                       port_name(port), vc, id, p_rcvd[id], p_len[id]));
        return;
      end
      p_flags[id] |= F_CLOSED;
      open_pkt[port][vc] = 0;
      poisoned_closes++;
      return;
    end
    id = int'(flit[31:16]);
    idx = int'(flit[39:32]);
    if (id == 0 || id >= next_id) begin
      fail($sformatf("%s output VC %0d: flit of unknown packet %0d: %h", port_name(port), vc, id, flit));
      return;
    end
    if (p_dst[id] != port) begin
      fail($sformatf("packet %0d for (%0d,%0d) from %s left on %s, expected %s", id, p_dx[id], p_dy[id],
                     port_name(p_src[id]), port_name(port), port_name(p_dst[id])));
      return;
    end
    if ((p_flags[id] & (F_DONE | F_CLOSED)) != 0) begin
      fail($sformatf("%s output: flit %0d of packet %0d after the packet was closed", port_name(port), idx, id));
      return;
    end
    if (idx != p_rcvd[id]) begin
      fail($sformatf("%s output: packet %0d flit %0d arrived, expected flit %0d (lost, duplicated or reordered)",
                     port_name(port), id, idx, p_rcvd[id]));
      return;
    end
    expected = with_vc(flit_of(id, idx), vc);
    if (flit != expected) begin
      fail($sformatf("%s output: packet %0d flit %0d content %h, expected %h", port_name(port), id, idx, flit, expected));
      return;
    end
    if (idx == 0) begin
      if (open_pkt[port][vc] != 0) begin
        fail($sformatf("%s output VC %0d: head of packet %0d while packet %0d still owns the VC", port_name(port), vc, id,
                       open_pkt[port][vc]));
        return;
      end
      // The ejection side serves its VCs round-robin, so only hop outputs keep the order of a stream
      if (port != PORT_LOCAL && p_order[id] <= stream_last[p_src[id]][p_vc[id]][port] - 1) begin
        fail($sformatf("%s output: packet %0d from %s VC %0d overtook an earlier packet of its stream",
                       port_name(port), id, port_name(p_src[id]), p_vc[id]));
        return;
      end
      if (check_lowest_vc && vc != 0) begin
        fail($sformatf("%s output: idle router gave packet %0d VC %0d, expected the lowest free VC 0", port_name(port), id, vc));
        return;
      end
      stream_last[p_src[id]][p_vc[id]][port] = p_order[id] + 1;
      open_pkt[port][vc] = id;
      p_out_vc[id] = vc;
      latency = int'(pin_cycle - p_t_in[id]);
      if (latency > max_latency) begin
        max_latency = latency;
      end
    end else if (open_pkt[port][vc] != id) begin
      fail($sformatf("%s output VC %0d: flit %0d of packet %0d on a VC that its head did not take", port_name(port), vc, idx, id));
      return;
    end
    p_rcvd[id]++;
    last_delivery = cycle;
    sink_flits[port]++;
    sink_vc_flits[port][vc]++;
    if (idx == p_len[id] - 1) begin
      p_flags[id] |= F_DONE;
      open_pkt[port][vc] = 0;
    end
  endfunction

  // A sink restarted or went dark: every open packet there ends here
  function automatic void close_open(input int port);
    int id;
    for (int v = 0; v < NUM_VCS; v++) begin
      id = open_pkt[port][v];
      if (id != 0) begin
        if ((p_flags[id] & F_CUT_OK) == 0) begin
          fail($sformatf("%s sink: packet %0d cut after %0d of %0d flits with no restart allowed", port_name(port), id,
                         p_rcvd[id], p_len[id]));
        end
        p_flags[id] |= F_CLOSED;
        open_pkt[port][v] = 0;
      end
    end
  endfunction

  // Packets that a restart of an output link may cut
  function automatic void mark_dst(input int port);
    for (int id = 1; id < next_id; id++) begin
      if (p_dst[id] == port && p_sent[id] > 0 && (p_flags[id] & F_DONE) == 0) begin
        p_flags[id] |= F_CUT_OK;
      end
    end
  endfunction

  // Packets that a restart of an input link may cut
  function automatic void mark_src(input int port);
    for (int id = 1; id < next_id; id++) begin
      if (p_src[id] == port && p_sent[id] > 0 && (p_flags[id] & (F_DONE | F_TAIL_ACKED)) == 0) begin
        p_flags[id] |= F_CUT_OK;
      end
    end
  endfunction

  // A router reset loses whatever is inside
  function automatic void mark_all();
    for (int id = 1; id < next_id; id++) begin
      if (p_sent[id] > 0 && (p_flags[id] & F_DONE) == 0) begin
        p_flags[id] |= F_CUT_OK;
      end
    end
  endfunction

  // Heads for the local port may now be dropped
  function automatic void start_local_drop();
    local_dropping = 1'b1;
    for (int id = 1; id < next_id; id++) begin
      if (p_dst[id] == PORT_LOCAL && p_rcvd[id] == 0 && (p_flags[id] & F_DONE) == 0) begin
        p_flags[id] |= F_DROP_OK;
      end
    end
  endfunction

  // Dropped flits expected in LOC_DROPS, for packets first sent after since
  function automatic void expected_drops(input longint since, output int low, output int high);
    low = 0;
    high = 0;
    for (int id = 1; id < next_id; id++) begin
      if (p_dst[id] == PORT_LOCAL && p_rcvd[id] == 0 && p_sent[id] > 0 && p_t_first[id] > since) begin
        if ((p_flags[id] & F_CUT_OK) != 0) begin
          high += p_sent[id];
        end else if ((p_flags[id] & F_DROP_OK) != 0) begin
          low += p_len[id];
          high += p_len[id];
        end
      end
    end
  endfunction

  // Every packet delivered whole, or lost only where a rule allows it
  function automatic void final_check(input string where);
    int whole;
    int lost;
    int closed;
    whole = 0;
    lost = 0;
    closed = 0;
    for (int id = 1; id < next_id; id++) begin
      if ((p_flags[id] & F_DONE) != 0) begin
        whole++;
      end else if ((p_flags[id] & F_CLOSED) != 0) begin
        closed++;
      end else if (p_sent[id] == 0) begin
        if ((p_flags[id] & F_SOURCE_CUT) == 0) begin
          fail($sformatf("%s: packet %0d from %s was never sent", where, id, port_name(p_src[id])));
          return;
        end
      end else if (p_rcvd[id] == 0 && (p_flags[id] & (F_CUT_OK | F_DROP_OK)) != 0) begin
        lost++;
      end else if (p_rcvd[id] == 0) begin
        fail($sformatf("%s: packet %0d from %s VC %0d to %s (%0d flits) was lost", where, id, port_name(p_src[id]),
                       p_vc[id], port_name(p_dst[id]), p_len[id]));
        return;
      end else begin
        fail($sformatf("%s: packet %0d from %s to %s stopped after %0d of %0d flits", where, id, port_name(p_src[id]),
                       port_name(p_dst[id]), p_rcvd[id], p_len[id]));
        return;
      end
    end
    $display("[%0d] %s: %0d packets whole, %0d closed by a cut, %0d lost where allowed, %0d poisoned tails",
             cycle, where, whole, closed, lost, poisoned_closes);
  endfunction

  function automatic string first_open();
    for (int id = 1; id < next_id; id++) begin
      if (p_sent[id] > 0 && (p_flags[id] & (F_DONE | F_CLOSED | F_CUT_OK | F_DROP_OK)) == 0) begin
        return $sformatf("packet %0d from %s VC %0d to %s, first flit at the pins in cycle %0d, %0d of %0d flits sent, %0d out", id,
                         port_name(p_src[id]), p_vc[id], port_name(p_dst[id]), p_t_first[id], p_sent[id], p_len[id], p_rcvd[id]);
      end
    end
    return "none";
  endfunction

  function automatic int packets_open();
    int count;
    count = 0;
    for (int id = 1; id < next_id; id++) begin
      if (p_sent[id] > 0 && (p_flags[id] & (F_DONE | F_CLOSED)) == 0 && (p_flags[id] & (F_CUT_OK | F_DROP_OK)) == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sources back to defaults
  function automatic void traffic_off();
    for (int s = 0; s < NUM_SOURCES; s++) begin
      gen_on[s] = 1'b0;
    end
  endfunction

  function automatic void traffic(input int src, input int mode, input int out_port, input int vc_mask,
                                  input int len_min, input int len_max, input int rate);
    gen_on[src] = 1'b1;
    gen_mode[src] = mode;
    gen_out[src] = out_port;
    gen_vc_mask[src] = vc_mask;
    gen_len_min[src] = len_min;
    gen_len_max[src] = len_max;
    gen_left[src] = -1;
    send_rate[src] = rate;
  endfunction

  function automatic int all_vcs();
    return (1 << NUM_VCS) - 1;
  endfunction

endpackage
