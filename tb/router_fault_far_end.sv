// Hop far end on a short PHY

module router_fault_far_end
  import router_pkg::*;
  import router_model_pkg::*;
  import router_tb_pkg::*;
#(
  parameter int PHY_CYCLES = 1
) (
  input  logic         clk,
  input  logic [2:0]   port_index,
  input  logic         hold_reset,
  input  logic         send_valid,
  input  logic [127:0] send_flit,
  input  logic [159:0] dut_tx_word,
  output logic [159:0] dut_rx_word,
  output int           link_state,
  output int           restarts,
  output int           queued,
  output int           held [NUM_VCS],
  output int           flits_in,
  output int           heads_in,
  output int           poisoned_in,
  output int           open_in
);

  typedef enum int {L_RESET, L_INIT1, L_INIT2, L_RUN} state_t;

  state_t link;

  // PHY registers, and this end's own output register at to_dut[0]
  logic [159:0] to_dut [PHY_CYCLES + 1];
  logic [159:0] from_dut [PHY_CYCLES];

  // Transmitter
  logic [5:0] next_seq;
  logic [5:0] last_ack;
  logic [5:0] replay_ptr;
  bit replaying;
  int timeout_count;
  logic [127:0] replay_flit [64];
  logic [2:0] replay_credit [64];
  bit nack_pending;
  int waiting [NUM_VCS];
  int owed [NUM_VCS];
  int credit_next;
  logic [127:0] queue [64];
  int queue_head;
  int queue_tail;

  // Receiver and sink
  logic [5:0] expected;
  bit episode;
  int occupancy [NUM_VCS];
  bit packet_open [NUM_VCS];
  int drain_next;

  assign dut_rx_word = to_dut[PHY_CYCLES];

  function automatic int outstanding();
    return int'(6'(next_seq - last_ack - 6'd1));
  endfunction

  function automatic string who();
    return $sformatf("%s far end", port_name(int'(port_index)));
  endfunction

  // Restart the link layer, closing open inbound packets into the kept slot
  function automatic void restart_link();
    next_seq = 6'd0;
    last_ack = 6'd63;
    expected = 6'd0;
    replaying = 1'b0;
    timeout_count = 0;
    episode = 1'b0;
    nack_pending = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      held[v] = 0;
      owed[v] = 0;
      if (packet_open[v]) begin
        occupancy[v]++;
        packet_open[v] = 1'b0;
      end
    end
    restarts++;
  endfunction

  // Take one flit from the router into the sink
  function automatic void take_flit(input logic [127:0] flit);
    int v;
    v = int'(flit[HDR_VC_HI:HDR_VC_LO]);
    if (v >= NUM_VCS) begin
      fail($sformatf("%s: router sent a flit on VC %0d", who(), v));
      return;
    end
    if (owed[v] == 0) begin
      fail($sformatf("%s: router sent a flit on VC %0d without a credit", who(), v));
      return;
    end
    owed[v]--;
    occupancy[v]++;
    flits_in++;
    if (flit[HDR_POISON]) begin
      if (!is_poison_tail(flit) || !packet_open[v]) begin
        fail($sformatf("%s: poisoned flit %h on VC %0d, open %0d", who(), flit, v, packet_open[v]));
      end
      poisoned_in++;
      packet_open[v] = 1'b0;
    end else if (flit[HDR_HEAD]) begin
      if (packet_open[v]) begin
        fail($sformatf("%s: head on VC %0d while a packet is open there", who(), v));
      end
      heads_in++;
      packet_open[v] = !flit[HDR_TAIL];
    end else begin
      if (!packet_open[v]) begin
        fail($sformatf("%s: body flit on VC %0d with no open packet", who(), v));
      end
      packet_open[v] = !flit[HDR_TAIL];
    end
  endfunction

  initial begin
    link = L_RESET;
    for (int i = 0; i <= PHY_CYCLES; i++) begin
      to_dut[i] = 160'd0;
    end
    for (int i = 0; i < PHY_CYCLES; i++) begin
      from_dut[i] = 160'd0;
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      occupancy[v] = 0;
      packet_open[v] = 1'b0;
      waiting[v] = 0;
      held[v] = 0;
      owed[v] = 0;
    end
    queue_head = 0;
    queue_tail = 0;
    credit_next = 0;
    drain_next = 0;
    restarts = 0;
    flits_in = 0;
    heads_in = 0;
    poisoned_in = 0;
  end

  always @(posedge clk) begin
    logic [159:0] word;
    logic [159:0] tx;
    logic [127:0] flit;
    bit clean;
    bit sequenced;
    int code;
    int delta;
    int v;
    int credit_vc;

    // Step the PHY from the router
    word = from_dut[PHY_CYCLES - 1];
    for (int i = PHY_CYCLES - 1; i > 0; i--) begin
      from_dut[i] <= from_dut[i - 1];
    end
    from_dut[0] <= dut_tx_word;

    // Queue a flit from the bench
    if (send_valid) begin
      queue[queue_tail] = send_flit;
      queue_tail = (queue_tail + 1) % 64;
    end

    // Own reset loses the buffers
    if (hold_reset) begin
      if (link != L_RESET) begin
        $display("[%0d] %s: reset", cycle, who());
      end
      link = L_RESET;
      queue_head = queue_tail;
      for (int k = 0; k < NUM_VCS; k++) begin
        occupancy[k] = 0;
        packet_open[k] = 1'b0;
      end
    end else if (link == L_RESET) begin
      restart_link();
      link = L_INIT1;
    end

    // Receive
    clean = crc_clean(word);
    if (judge && word != 160'd0 && !clean) begin
      fail($sformatf("%s: router sent a word with a bad CRC: %h", who(), word));
    end
    if (link != L_RESET && word != 160'd0) begin
      if (is_init(word)) begin
        if (word[HDR_VALID] || word[ACK_HI:SEQ_LO] != 12'd0 || word[NACK_BIT]) begin
          fail($sformatf("%s: malformed INIT word %h", who(), word));
        end
        if (link == L_INIT1) begin
          link = L_INIT2;
        end else if (link == L_INIT2 && word[0]) begin
          link = L_RUN;
          $display("[%0d] %s: link up", cycle, who());
        end else if (link == L_RUN && !word[0]) begin
          $display("[%0d] %s: restart from the router", cycle, who());
          restart_link();
          link = L_INIT2;
        end
      end else if (link != L_INIT1) begin
        if (link == L_INIT2) begin
          link = L_RUN;
          $display("[%0d] %s: link up on a word that is not INIT", cycle, who());
        end

        // Acknowledgement and nack
        delta = int'(6'(word[ACK_HI:ACK_LO] - last_ack));
        if (delta >= 1 && delta <= outstanding()) begin
          last_ack = word[ACK_HI:ACK_LO];
          timeout_count = 0;
        end
        if (word[NACK_BIT] && outstanding() > 0) begin
          replaying = 1'b1;
          replay_ptr = 6'(last_ack + 6'd1);
          timeout_count = 0;
        end

        // Sequence, credit and flit
        if (is_sequenced(word) && word[SEQ_HI:SEQ_LO] == expected) begin
          expected = 6'(expected + 6'd1);
          episode = 1'b0;
          code = int'(word[CREDIT_HI:CREDIT_LO]);
          if (code > NUM_VCS) begin
            fail($sformatf("%s: router sent credit code %0d", who(), code));
          end else if (code != 0) begin
            held[code - 1]++;
            if (held[code - 1] > HOP_CREDITS) begin
              fail($sformatf("%s: router gave %0d credits on VC %0d, more than its %0d free slots", who(), held[code - 1],
                             code - 1, HOP_CREDITS));
            end
          end
          if (word[HDR_VALID]) begin
            take_flit(word[127:0]);
          end
        end
      end
    end else if (link == L_RUN && word == 160'd0) begin
      if (!episode) begin
        nack_pending = 1'b1;
      end
      episode = 1'b1;
    end

    // Drain the sink, one flit per cycle
    for (int k = 0; k < NUM_VCS; k++) begin
      v = (drain_next + k) % NUM_VCS;
      if (occupancy[v] > 0) begin
        occupancy[v]--;
        if (link == L_RUN) begin
          waiting[v]++;
        end
        drain_next = (v + 1) % NUM_VCS;
        break;
      end
    end
    if (link == L_INIT1 || link == L_INIT2) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        waiting[k] = VC_DEPTH - occupancy[k] - 1;
      end
    end

    // Transmit
    tx = 160'd0;
    case (link)
      L_RESET: begin
        tx = 160'd0;
      end
      L_INIT1, L_INIT2: begin
        tx[CREDIT_HI:CREDIT_LO] = CREDIT_INIT;
        tx[0] = (link == L_INIT2);
        tx = seal(tx[143:0]);
      end
      default: begin
        if (replaying) begin
          tx[127:0] = replay_flit[replay_ptr];
          tx[CREDIT_HI:CREDIT_LO] = replay_credit[replay_ptr];
          tx[SEQ_HI:SEQ_LO] = replay_ptr;
          replay_ptr = 6'(replay_ptr + 6'd1);
          if (replay_ptr == next_seq) begin
            replaying = 1'b0;
          end
        end else if (outstanding() < 63) begin
          sequenced = 1'b0;
          if (queue_head != queue_tail) begin
            flit = queue[queue_head];
            v = int'(flit[HDR_VC_HI:HDR_VC_LO]);
            if (held[v] > 0) begin
              held[v]--;
              tx[127:0] = flit;
              queue_head = (queue_head + 1) % 64;
              sequenced = 1'b1;
            end
          end
          credit_vc = -1;
          for (int k = 0; k < NUM_VCS; k++) begin
            v = (credit_next + k) % NUM_VCS;
            if (credit_vc < 0 && waiting[v] > 0) begin
              credit_vc = v;
            end
          end
          if (credit_vc >= 0) begin
            tx[CREDIT_HI:CREDIT_LO] = 3'(credit_vc + 1);
            waiting[credit_vc]--;
            owed[credit_vc]++;
            credit_next = (credit_vc + 1) % NUM_VCS;
            sequenced = 1'b1;
          end
          if (sequenced) begin
            tx[SEQ_HI:SEQ_LO] = next_seq;
            replay_flit[next_seq] = tx[127:0];
            replay_credit[next_seq] = tx[CREDIT_HI:CREDIT_LO];
            next_seq = 6'(next_seq + 6'd1);
          end
        end

        // Replay on timeout
        if (outstanding() > 0) begin
          timeout_count++;
          if (timeout_count >= REPLAY_TIMEOUT) begin
            replaying = 1'b1;
            replay_ptr = 6'(last_ack + 6'd1);
            timeout_count = 0;
          end
        end else begin
          timeout_count = 0;
        end

        tx[ACK_HI:ACK_LO] = 6'(expected - 6'd1);
        tx[NACK_BIT] = nack_pending;
        nack_pending = 1'b0;
        tx = seal(tx[143:0]);
      end
    endcase

    // Step the PHY into the router
    to_dut[0] <= tx;
    for (int i = 1; i <= PHY_CYCLES; i++) begin
      to_dut[i] <= to_dut[i - 1];
    end

    // Publish state
    link_state = int'(link);
    queued = (queue_tail - queue_head + 64) % 64;
    open_in = 0;
    for (int k = 0; k < NUM_VCS; k++) begin
      if (packet_open[k]) begin
        open_in++;
      end
    end
  end

endmodule
