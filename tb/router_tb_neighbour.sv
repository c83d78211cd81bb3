// Hop neighbour model

module router_tb_neighbour
  import router_pkg::*;
  import router_model_pkg::*;
  import router_tb_pkg::*;
(
  input  logic         clk,
  input  logic [2:0]   port_index,
  input  logic [159:0] dut_tx_word,
  output logic [159:0] dut_rx_word
);

  // Turnaround from a word at this model's pin to its answer at the same pin. These copy a router's own pipeline
  // (flit in to credit out 9 cycles, credit in to flit out 10), so the credit loop is the 35 cycles of the rate derivation.
  localparam int FLIT_TO_CREDIT = 8;
  localparam int CREDIT_TO_FLIT = 9;

  typedef enum int {L_RESET, L_INIT1, L_INIT2, L_RUN} link_state_t;

  int port;
  link_state_t lstate;
  int reset_count;

  // PHY delay lines
  logic [159:0] to_dut [PHY_DELAY + 1];
  logic [159:0] from_dut [PHY_DELAY];
  longint from_stamp [PHY_DELAY];

  // Transmitter
  logic [5:0] next_seq;
  logic [5:0] last_ack;
  logic [5:0] replay_ptr;
  bit replaying;
  int timeout_count;
  logic [127:0] rb_flit [64];
  logic [2:0] rb_credit [64];
  int rb_tail_id [64];
  bit nack_pending;
  int dcredit [8];
  int wcred [8];
  int credit_rr;
  int send_rr;
  int cd_vc [128];
  longint cd_due [128];
  int cd_head;
  int cd_tail;
  logic [5:0] prev_out_ack;
  int since_sequenced;

  // Source queues, one packet in progress per VC
  int sq [8][64];
  int sq_head [8];
  int sq_tail [8];
  int cur_idx [8];

  // Receiver
  logic [5:0] expected;
  bit episode;
  bit gap_ok;
  logic [130:0] hist [64];
  bit hist_valid [64];

  // Sink buffer, one entry per slot with the cycle it may leave
  int occ [8];
  longint slot_ready [8][64];
  int slot_rd [8];
  int slot_wr [8];
  int drain_rr;
  longint last_drain;

  // Credit return time at the router pins, measured until the first restart after start-up
  longint flit_pin [8][64];
  int flit_rd [8];
  int flit_wr [8];
  int initial_credits [8];
  int restarts_seen;

  // Pin monitor
  int mon_last_seq;
  logic [5:0] mon_prev_ack;
  bit mon_prev_valid;
  int mon_since_seq;
  logic [5:0] mon_newest;
  bit mon_prev_new;
  int mon_credits;
  int mon_credit_vc;

  assign dut_rx_word = to_dut[PHY_DELAY];

  function automatic int outstanding();
    return int'(6'(next_seq - last_ack - 6'd1));
  endfunction

  // Restart actions of the link layer
  function automatic void restart_link(input bit lose_buffers);
    next_seq = 6'd0;
    last_ack = 6'd63;
    expected = 6'd0;
    replaying = 1'b0;
    timeout_count = 0;
    episode = 1'b0;
    gap_ok = 1'b0;
    nack_pending = 1'b0;
    cd_head = 0;
    cd_tail = 0;
    for (int s = 0; s < 64; s++) begin
      hist_valid[s] = 1'b0;
      rb_tail_id[s] = 0;
    end
    for (int v = 0; v < 8; v++) begin
      dcredit[v] = 0;
      wcred[v] = 0;
    end
    mark_dst(port);
    mark_src(port);

    // Close inbound packets, into the kept slot unless the buffer is lost
    for (int v = 0; v < NUM_VCS; v++) begin
      if (open_pkt[port][v] != 0 && !lose_buffers) begin
        slot_ready[v][slot_wr[v]] = cycle;
        slot_wr[v] = (slot_wr[v] + 1) % 64;
        occ[v]++;
      end
    end
    close_open(port);
    if (lose_buffers) begin
      for (int v = 0; v < 8; v++) begin
        occ[v] = 0;
        slot_rd[v] = 0;
        slot_wr[v] = 0;
      end
    end

    // Drop the rest of every outbound packet that was started
    for (int v = 0; v < NUM_VCS; v++) begin
      if (sq_head[v] != sq_tail[v] && cur_idx[v] > 0) begin
        source_cut(sq[v][sq_head[v]]);
        sq_head[v] = (sq_head[v] + 1) % 64;
        cur_idx[v] = 0;
      end
    end
    nb_restarts[port]++;
    restarts_seen++;
    for (int v = 0; v < 8; v++) begin
      flit_rd[v] = 0;
      flit_wr[v] = 0;
      initial_credits[v] = HOP_CREDITS;
    end
  endfunction

  // Round-robin order of the first credits after a router reset. Every VC is then owed all its credits, so each credit
  // goes to the VC after the one before.
  function automatic void credit_order(input int vc);
    if (credit_order_check[port] && mon_credits < 2 * NUM_VCS) begin
      if (mon_credit_vc >= 0 && vc != (mon_credit_vc + 1) % NUM_VCS) begin
        fail($sformatf("%s link: credit %0d after a router reset went to VC %0d after VC %0d, not round-robin", port_name(port),
                       mon_credits, vc, mon_credit_vc));
      end
      mon_credits++;
      if (mon_credits == 2 * NUM_VCS) begin
        credit_order_check[port] = 1'b0;
      end
    end
    mon_credit_vc = vc;
  endfunction

  function automatic bit word_matches(input logic [159:0] word, input int mask, input logic [5:0] prev_ack, input int since_seq);
    bit init;
    init = is_init(word);
    if (word == 160'd0) begin
      return 1'b0;
    end
    if ((mask & E_INIT0) != 0 && init && !word[0]) begin
      return 1'b1;
    end
    if ((mask & E_INIT1) != 0 && init && word[0]) begin
      return 1'b1;
    end
    if (init) begin
      return 1'b0;
    end
    if ((mask & E_DATA) != 0 && word[HDR_VALID]) begin
      return 1'b1;
    end
    if ((mask & E_CREDIT) != 0 && !word[HDR_VALID] && word[CREDIT_HI:CREDIT_LO] != 3'd0) begin
      return 1'b1;
    end
    if ((mask & E_IDLE) != 0 && !is_sequenced(word) && since_seq < 4) begin
      return 1'b1;
    end
    if ((mask & E_ACK) != 0 && word[ACK_HI:ACK_LO] != prev_ack) begin
      return 1'b1;
    end
    if ((mask & E_NACK) != 0 && word[NACK_BIT]) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Model start
  initial begin
    port = 0;
    lstate = L_RESET;
    reset_count = 0;
    for (int i = 0; i <= PHY_DELAY; i++) begin
      to_dut[i] = 160'd0;
    end
    for (int i = 0; i < PHY_DELAY; i++) begin
      from_dut[i] = 160'd0;
      from_stamp[i] = 0;
    end
    for (int v = 0; v < 8; v++) begin
      sq_head[v] = 0;
      sq_tail[v] = 0;
      cur_idx[v] = 0;
      occ[v] = 0;
      slot_rd[v] = 0;
      slot_wr[v] = 0;
      dcredit[v] = 0;
      wcred[v] = 0;
    end
    credit_rr = 0;
    send_rr = 0;
    drain_rr = 0;
    last_drain = 0;
    mon_last_seq = -1;
    mon_prev_valid = 1'b0;
    mon_prev_ack = 6'd0;
    mon_since_seq = 99;
    mon_newest = 6'd63;
    mon_prev_new = 1'b0;
    mon_credits = 0;
    mon_credit_vc = -1;
    restarts_seen = 0;
    prev_out_ack = 6'd0;
    since_sequenced = 99;
  end

  always @(posedge clk) begin
    logic [159:0] word;
    logic [159:0] sample;
    logic [159:0] tx;
    longint stamp;
    bit clean;
    bit sequenced;
    int credit_code;
    int v;
    int id;
    int idx;
    int delta;
    int vc_sel;
    int credit_vc;
    bit sent_flit;
    logic [127:0] flit;

    port = int'(port_index);

    // Watch the router's own pin
    sample = judge ? dut_tx_word : 160'd0;
    if (sample != 160'd0) begin
      if (!crc_clean(sample)) begin
        fail($sformatf("%s link: router sent a word with a bad CRC: %h", port_name(port), sample));
      end
      if (is_init(sample)) begin
        if (sample[HDR_VALID] || sample[ACK_HI:SEQ_LO] != 12'd0 || sample[NACK_BIT]) begin
          fail($sformatf("%s link: malformed INIT word %h", port_name(port), sample));
        end
        if (sample[0]) begin
          mon_init_seen[port]++;
        end
        mon_last_seq = -1;
        mon_newest = 6'd63;
        mon_prev_new = 1'b0;
        mon_credits = 0;
        mon_credit_vc = -1;
      end else begin
        if (sample[NACK_BIT]) begin
          mon_nacks[port]++;
        end
        if (is_sequenced(sample)) begin
          credit_code = int'(sample[CREDIT_HI:CREDIT_LO]);
          if (credit_code > NUM_VCS) begin
            fail($sformatf("%s link: router sent credit code %0d, for a VC that does not exist", port_name(port), credit_code));
          end
          if (mon_last_seq >= 0 && int'(sample[SEQ_HI:SEQ_LO]) != ((mon_last_seq + 1) % 64)) begin
            mon_replays[port]++;
          end
          if (sample[SEQ_HI:SEQ_LO] == 6'(mon_newest + 6'd1)) begin
            mon_newest = sample[SEQ_HI:SEQ_LO];
            if (credit_code != 0) begin
              credit_order(credit_code - 1);
            end
            mon_prev_new = 1'b1;
          end else begin
            // New words wait from the cycle in which a replay starts, and its first word leaves two cycles later, so the
            // word just before a replayed word that goes back is never a new one.
            if (mon_prev_new && int'(sample[SEQ_HI:SEQ_LO]) != ((mon_last_seq + 1) % 64)) begin
              fail($sformatf("%s link: router sent new sequence %0d in the cycle before replaying from %0d", port_name(port),
                             mon_last_seq, sample[SEQ_HI:SEQ_LO]));
            end
            mon_prev_new = 1'b0;
            mon_replay_words[port]++;
          end
          mon_last_seq = int'(sample[SEQ_HI:SEQ_LO]);
          mon_since_seq = 0;
        end else begin
          if (sample[SEQ_HI:SEQ_LO] != 6'd0) begin
            fail($sformatf("%s link: idle word with a sequence number: %h", port_name(port), sample));
          end
          mon_since_seq++;
          mon_prev_new = 1'b0;
        end
      end
    end else begin
      mon_prev_new = 1'b0;
    end

    // Corrupt chosen words on their way out of the router
    if (err_out_left[port] > 0 && cycle - err_out_last[port] >= err_spacing
        && word_matches(sample, err_out_mask[port], mon_prev_ack, mon_since_seq)) begin
      err_out_left[port]--;
      err_out_last[port] = cycle;
      err_out_done[port]++;
      sample[CRC_LO] = ~sample[CRC_LO];
      $display("[%0d] %s link: corrupted a word from the router (seq %0d, nack %0d, credit %0d)", cycle, port_name(port),
               sample[SEQ_HI:SEQ_LO], sample[NACK_BIT], sample[CREDIT_HI:CREDIT_LO]);
    end else if (err_out_rate[port] > 0 && sample != 160'd0 && rnd(10000) < err_out_rate[port]) begin
      err_out_done[port]++;
      sample[CRC_LO] = ~sample[CRC_LO];
    end
    if (judge && dut_tx_word != 160'd0 && !is_init(dut_tx_word)) begin
      mon_prev_ack = dut_tx_word[ACK_HI:ACK_LO];
    end

    // Count credit-only words still in the PHY after this edge
    nb_credit_in_flight[port] = 0;
    for (int i = 0; i < PHY_DELAY; i++) begin
      logic [159:0] held;
      held = i == 0 ? sample : from_dut[i - 1];
      if (held != 160'd0 && crc_clean(held) && is_sequenced(held) && !held[HDR_VALID]) begin
        nb_credit_in_flight[port]++;
      end
    end

    // Step the PHY from the router
    word = from_dut[PHY_DELAY - 1];
    stamp = from_stamp[PHY_DELAY - 1];
    for (int i = PHY_DELAY - 1; i > 0; i--) begin
      from_dut[i] <= from_dut[i - 1];
      from_stamp[i] <= from_stamp[i - 1];
    end
    from_dut[0] <= sample;
    from_stamp[0] <= cycle;

    // Own reset
    if (nb_reset[port]) begin
      if (lstate != L_RESET) begin
        $display("[%0d] %s neighbour: reset", cycle, port_name(port));
        restart_link(1'b1);
      end
      lstate = L_RESET;
      reset_count = 0;
    end else if (lstate == L_RESET) begin
      reset_count++;
      if (reset_count >= RESET_CYCLES) begin
        restart_link(1'b0);
        lstate = L_INIT1;
        nb_init_cycle[port] = cycle;
      end
    end

    // Receive
    clean = crc_clean(word);
    if (lstate != L_RESET) begin
      if (!clean) begin
        if (lstate == L_RUN && !episode) begin
          episode = 1'b1;
          gap_ok = 1'b1;
          nack_pending = 1'b1;
        end else if (lstate == L_RUN) begin
          gap_ok = 1'b1;
        end
      end else if (is_init(word)) begin
        if (lstate == L_INIT1) begin
          // The router has restarted by now, and may drop what it granted to this port before that
          mark_dst(port);
          lstate = L_INIT2;
        end else if (lstate == L_INIT2 && word[0]) begin
          lstate = L_RUN;
          $display("[%0d] %s link: up", cycle, port_name(port));
        end else if (lstate == L_RUN && !word[0]) begin
          if (!expect_restart) begin
            fail($sformatf("%s link: router restarted the link with no reset behind it", port_name(port)));
          end
          $display("[%0d] %s link: restart from the router", cycle, port_name(port));
          restart_link(1'b0);
          lstate = L_INIT2;
        end
      end else if (lstate == L_INIT2) begin
        lstate = L_RUN;
        gap_ok = 1'b1;
        nb_up_on_word[port]++;
        $display("[%0d] %s link: up on a word that is not INIT", cycle, port_name(port));
      end else if (lstate == L_RUN) begin
        // Acknowledgement and nack
        delta = int'(6'(word[ACK_HI:ACK_LO] - last_ack));
        if (delta >= 1 && delta <= outstanding()) begin
          for (int k = 1; k <= delta; k++) begin
            id = rb_tail_id[6'(last_ack + 6'(k))];
            if (id != 0) begin
              tail_acked(id);
            end
          end
          last_ack = word[ACK_HI:ACK_LO];
          timeout_count = 0;
        end
        if (word[NACK_BIT] && outstanding() > 0) begin
          replaying = 1'b1;
          replay_ptr = 6'(last_ack + 6'd1);
          timeout_count = 0;
          nb_replays[port]++;
        end

        // Sequence
        if (is_sequenced(word)) begin
          credit_code = int'(word[CREDIT_HI:CREDIT_LO]);
          if (word[SEQ_HI:SEQ_LO] == expected) begin
            hist[expected] = {word[CREDIT_HI:CREDIT_LO], word[127:0]};
            hist_valid[expected] = 1'b1;
            expected = 6'(expected + 6'd1);
            episode = 1'b0;
            gap_ok = 1'b0;
            if (credit_code != 0 && restarts_seen == 1) begin
              v = credit_code - 1;
              if (initial_credits[v] > 0) begin
                initial_credits[v]--;
              end else if (flit_rd[v] != flit_wr[v]) begin
                delta = int'(stamp - flit_pin[v][flit_rd[v]]);
                flit_rd[v] = (flit_rd[v] + 1) % 64;
                if (credit_latency_min[port] == 0 || delta < credit_latency_min[port]) begin
                  credit_latency_min[port] = delta;
                end
                if (delta > credit_latency_max[port]) begin
                  credit_latency_max[port] = delta;
                end
              end
            end
            if (credit_code != 0) begin
              cd_vc[cd_tail] = credit_code - 1;
              cd_due[cd_tail] = cycle + CREDIT_TO_FLIT;
              cd_tail = (cd_tail + 1) % 128;
            end
            if (word[HDR_VALID]) begin
              v = int'(word[HDR_VC_HI:HDR_VC_LO]);
              if (v >= NUM_VCS) begin
                fail($sformatf("%s link: router sent a flit on VC %0d", port_name(port), v));
              end else if (occ[v] >= HOP_CREDITS) begin
                fail($sformatf("%s link: router sent a flit on VC %0d with no credit left (%0d of %0d slots full)",
                               port_name(port), v, occ[v], VC_DEPTH));
              end else begin
                deliver(port, word[127:0], stamp);
                slot_ready[v][slot_wr[v]] = cycle + FLIT_TO_CREDIT;
                slot_wr[v] = (slot_wr[v] + 1) % 64;
                occ[v]++;
              end
            end
          end else if (!gap_ok) begin
            if (!hist_valid[word[SEQ_HI:SEQ_LO]] || hist[word[SEQ_HI:SEQ_LO]] != {word[CREDIT_HI:CREDIT_LO], word[127:0]}) begin
              fail($sformatf("%s link: router skipped to sequence %0d while %0d was expected, with no error open",
                             port_name(port), word[SEQ_HI:SEQ_LO], expected));
            end
          end
        end
      end
    end

    // Credits from the router become usable
    while (cd_head != cd_tail && cd_due[cd_head] <= cycle) begin
      dcredit[cd_vc[cd_head]]++;
      if (dcredit[cd_vc[cd_head]] > HOP_CREDITS) begin
        fail($sformatf("%s link: router gave %0d credits on VC %0d, more than its %0d free slots", port_name(port),
                       dcredit[cd_vc[cd_head]], cd_vc[cd_head], HOP_CREDITS));
      end
      cd_head = (cd_head + 1) % 128;
    end

    // Drain the sink, one flit per cycle
    if (lstate != L_RESET && cycle - last_drain > sink_gap[port]) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        v = (drain_rr + k) % NUM_VCS;
        if (occ[v] > 0 && slot_ready[v][slot_rd[v]] <= cycle && !sink_hold_mask[port][v]
            && (!sink_single_mask[port][v] || occ[v] >= HOP_CREDITS)) begin
          slot_rd[v] = (slot_rd[v] + 1) % 64;
          occ[v]--;
          if (lstate == L_RUN) begin
            wcred[v]++;
          end
          drain_rr = (v + 1) % NUM_VCS;
          last_drain = cycle;
          break;
        end
      end
    end
    for (int k = 0; k < NUM_VCS; k++) begin
      if (lstate == L_INIT1 || lstate == L_INIT2) begin
        wcred[k] = VC_DEPTH - occ[k] - 1;
      end
      sink_occ[port][k] = occ[k];
    end

    // Make new packets
    src_queued[port] = 0;
    for (int k = 0; k < NUM_VCS; k++) begin
      if (gen_on[port] && gen_vc_mask[port][k] && ((sq_tail[k] - sq_head[k] + 64) % 64) < 2) begin
        id = gen_packet(port, k);
        if (id != 0) begin
          sq[k][sq_tail[k]] = id;
          sq_tail[k] = (sq_tail[k] + 1) % 64;
        end
      end
      src_queued[port] += (sq_tail[k] - sq_head[k] + 64) % 64;
    end

    // Transmit
    tx = 160'd0;
    case (lstate)
      L_RESET: begin
        tx = 160'd0;
        nb_zero_words[port]++;
      end
      L_INIT1, L_INIT2: begin
        tx[CREDIT_HI:CREDIT_LO] = CREDIT_INIT;
        tx[0] = (lstate == L_INIT2);
        tx = seal(tx[143:0]);
        if (lstate == L_INIT2) begin
          nb_init_seen_sent[port]++;
        end
      end
      default: begin
        sequenced = 1'b0;
        credit_vc = -1;
        for (int k = 0; k < NUM_VCS; k++) begin
          v = (credit_rr + k) % NUM_VCS;
          if (wcred[v] > 0) begin
            credit_vc = v;
            break;
          end
        end
        if (replaying) begin
          nb_replay_words[port]++;
          tx[127:0] = rb_flit[replay_ptr];
          tx[CREDIT_HI:CREDIT_LO] = rb_credit[replay_ptr];
          tx[SEQ_HI:SEQ_LO] = replay_ptr;
          replay_ptr = 6'(replay_ptr + 6'd1);
          if (replay_ptr == next_seq) begin
            replaying = 1'b0;
          end
        end else if (outstanding() < 63) begin
          sent_flit = 1'b0;
          vc_sel = -1;
          if (rnd(1000) < send_rate[port]) begin
            for (int k = 0; k < NUM_VCS; k++) begin
              v = (send_rr + k) % NUM_VCS;
              if (sq_head[v] != sq_tail[v] && dcredit[v] > 0) begin
                vc_sel = v;
                break;
              end
            end
          end
          if (vc_sel >= 0) begin
            id = sq[vc_sel][sq_head[vc_sel]];
            idx = cur_idx[vc_sel];
            flit = flit_of(id, idx);
            sent(id, idx, cycle + 1 + PHY_DELAY);
            flit_pin[vc_sel][flit_wr[vc_sel]] = cycle + 1 + PHY_DELAY;
            flit_wr[vc_sel] = (flit_wr[vc_sel] + 1) % 64;
            dcredit[vc_sel]--;
            src_flits[port]++;
            tx[127:0] = flit;
            rb_tail_id[next_seq] = (idx == p_len[id] - 1) ? id : 0;
            cur_idx[vc_sel]++;
            if (cur_idx[vc_sel] == p_len[id]) begin
              cur_idx[vc_sel] = 0;
              sq_head[vc_sel] = (sq_head[vc_sel] + 1) % 64;
            end
            send_rr = (vc_sel + 1) % NUM_VCS;
            sequenced = 1'b1;
          end
          if (credit_vc >= 0) begin
            tx[CREDIT_HI:CREDIT_LO] = 3'(credit_vc + 1);
            wcred[credit_vc]--;
            credit_rr = (credit_vc + 1) % NUM_VCS;
            if (!sequenced) begin
              rb_tail_id[next_seq] = 0;
            end
            sequenced = 1'b1;
          end
          if (sequenced) begin
            tx[SEQ_HI:SEQ_LO] = next_seq;
            rb_flit[next_seq] = tx[127:0];
            rb_credit[next_seq] = tx[CREDIT_HI:CREDIT_LO];
            next_seq = 6'(next_seq + 6'd1);
          end
        end

        // Timeout
        if (outstanding() > 0) begin
          timeout_count++;
          if (timeout_count >= REPLAY_TIMEOUT) begin
            replaying = 1'b1;
            replay_ptr = 6'(last_ack + 6'd1);
            timeout_count = 0;
            nb_replays[port]++;
            nb_timeouts[port]++;
          end
        end else if (outstanding() == 0) begin
          timeout_count = 0;
        end

        tx[ACK_HI:ACK_LO] = 6'(expected - 6'd1);
        tx[NACK_BIT] = nack_pending;
        if (nack_pending) begin
          nb_nacks_sent[port]++;
        end
        nack_pending = 1'b0;
        tx = seal(tx[143:0]);
      end
    endcase
    since_sequenced = is_sequenced(tx) ? 0 : since_sequenced + 1;

    // Corrupt chosen words on their way into the router
    if (err_in_left[port] > 0 && cycle - err_in_last[port] >= err_spacing
        && word_matches(tx, err_in_mask[port], prev_out_ack, since_sequenced)) begin
      err_in_left[port]--;
      err_in_last[port] = cycle;
      err_in_done[port]++;
      $display("[%0d] %s link: corrupted a word to the router (seq %0d, nack %0d, credit %0d)", cycle, port_name(port),
               tx[SEQ_HI:SEQ_LO], tx[NACK_BIT], tx[CREDIT_HI:CREDIT_LO]);
      tx[CRC_LO] = ~tx[CRC_LO];
    end else if (err_in_rate[port] > 0 && tx != 160'd0 && rnd(10000) < err_in_rate[port]) begin
      err_in_done[port]++;
      tx[CRC_LO] = ~tx[CRC_LO];
    end
    if (tx != 160'd0 && !is_init(tx)) begin
      prev_out_ack = tx[ACK_HI:ACK_LO];
      if (tx[NACK_BIT] && crc_clean(tx)) begin
        nb_nacks_clean[port]++;
      end
    end

    // Step the PHY into the router
    to_dut[0] <= tx;
    for (int i = 1; i <= PHY_DELAY; i++) begin
      to_dut[i] <= to_dut[i - 1];
    end

    // Publish state
    nb_state[port] = int'(lstate);
    for (int k = 0; k < NUM_VCS; k++) begin
      nb_dcredit[port][k] = dcredit[k];
    end
  end

endmodule
