// Chiplet model on the local port

module router_tb_chiplet
  import router_pkg::*;
  import router_model_pkg::*;
  import router_tb_pkg::*;
(
  input  logic         clk,
  output logic         loc_in_valid,
  output logic [127:0] loc_in_flit,
  input  logic         loc_in_credit,
  input  logic [2:0]   loc_in_credit_vc,
  input  logic         loc_out_valid,
  input  logic [127:0] loc_out_flit,
  output logic         loc_out_credit,
  output logic [2:0]   loc_out_credit_vc,
  input  logic         loc_ready,
  input  logic         loc_stop_req,
  output logic         loc_stop_ack
);

  localparam int SRC = PORT_LOCAL;

  int icred [8];
  int ocred [8];
  int pending [8];
  int eocc [8];
  longint eready [8][64];
  int erd [8];
  int ewr [8];
  int sq [8][64];
  int sq_head [8];
  int sq_tail [8];
  int cur_idx [8];
  int send_rr;
  int credit_rr;
  int drain_rr;
  longint last_drain;
  bit ready_prev;
  bit stop_ack;

  initial begin
    loc_in_valid = 1'b0;
    loc_in_flit = 128'd0;
    loc_out_credit = 1'b0;
    loc_out_credit_vc = 3'd0;
    loc_stop_ack = 1'b0;
    for (int v = 0; v < 8; v++) begin
      icred[v] = 0;
      ocred[v] = 0;
      pending[v] = 0;
      eocc[v] = 0;
      erd[v] = 0;
      ewr[v] = 0;
      sq_head[v] = 0;
      sq_tail[v] = 0;
      cur_idx[v] = 0;
    end
    send_rr = 0;
    credit_rr = 0;
    drain_rr = 0;
    last_drain = 0;
    ready_prev = 1'b0;
    stop_ack = 1'b0;
  end

  always @(posedge clk) begin
    bit ready;
    bit stop;
    bit busy;
    int v;
    int id;
    int idx;
    int choice;
    logic [127:0] flit;

    ready = judge && loc_ready;
    stop = judge && loc_stop_req;

    // Injection credits from the router
    if (judge && loc_in_credit) begin
      v = int'(loc_in_credit_vc);
      if (!ready) begin
        fail("local port: injection credit while loc_ready is 0");
      end else if (v >= NUM_VCS) begin
        fail($sformatf("local port: injection credit on VC %0d, which does not exist", v));
      end else begin
        icred[v]++;
        if (icred[v] > INJECT_CREDITS) begin
          fail($sformatf("local port: %0d injection credits on VC %0d, more than the %0d slots", icred[v], v, INJECT_CREDITS));
        end
      end
    end

    // Ejected flits
    if (judge && loc_out_valid) begin
      v = int'(loc_out_flit[HDR_VC_HI:HDR_VC_LO]);
      if (!ready) begin
        fail("local port: flit ejected while loc_ready is 0");
      end else if (v >= NUM_VCS) begin
        fail($sformatf("local port: flit ejected on VC %0d, which does not exist", v));
      end else if (ocred[v] == 0) begin
        fail($sformatf("local port: router ejected on VC %0d without a chiplet credit", v));
      end else begin
        ocred[v]--;
        deliver(SRC, loc_out_flit, cycle);
        eready[v][ewr[v]] = cycle + 1;
        ewr[v] = (ewr[v] + 1) % 64;
        eocc[v]++;
      end
    end

    // Port up and down
    if (ready && !ready_prev) begin
      $display("[%0d] chiplet: loc_ready rose", cycle);
      for (int k = 0; k < NUM_VCS; k++) begin
        icred[k] = 0;
        ocred[k] = 0;
        pending[k] = EJECT_SLOTS - eocc[k];
      end
    end
    if (!ready && ready_prev) begin
      $display("[%0d] chiplet: loc_ready fell", cycle);
      for (int k = 0; k < NUM_VCS; k++) begin
        if (powerdown_credit_check && !expect_restart && icred[k] != INJECT_CREDITS) begin
          fail($sformatf("local port: power-down closed the port with %0d of %0d injection credits returned on VC %0d", icred[k],
                         INJECT_CREDITS, k));
        end
      end
      for (int k = 0; k < NUM_VCS; k++) begin
        icred[k] = 0;
        ocred[k] = 0;
        pending[k] = 0;
        if (sq_head[k] != sq_tail[k] && cur_idx[k] > 0) begin
          source_cut(sq[k][sq_head[k]]);
          sq_head[k] = (sq_head[k] + 1) % 64;
          cur_idx[k] = 0;
        end
      end
      close_open(SRC);
    end
    ready_prev = ready;

    // Free ejection slots
    if (cycle - last_drain > sink_gap[SRC]) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        v = (drain_rr + k) % NUM_VCS;
        if (eocc[v] > 0 && eready[v][erd[v]] <= cycle && !sink_hold_mask[SRC][v]) begin
          erd[v] = (erd[v] + 1) % 64;
          eocc[v]--;
          if (ready) begin
            pending[v]++;
          end
          drain_rr = (v + 1) % NUM_VCS;
          last_drain = cycle;
          break;
        end
      end
    end

    // Return one ejection credit per cycle
    loc_out_credit <= 1'b0;
    if (ready) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        v = (credit_rr + k) % NUM_VCS;
        if (pending[v] > 0) begin
          pending[v]--;
          ocred[v]++;
          if (ocred[v] > 63) begin
            fail("local port: chiplet would hold more than 63 credits outstanding");
          end
          loc_out_credit <= 1'b1;
          loc_out_credit_vc <= 3'(v);
          credit_rr = (v + 1) % NUM_VCS;
          break;
        end
      end
    end

    // Make new packets
    src_queued[SRC] = 0;
    for (int k = 0; k < NUM_VCS; k++) begin
      if (gen_on[SRC] && gen_vc_mask[SRC][k] && ((sq_tail[k] - sq_head[k] + 64) % 64) < 2) begin
        id = gen_packet(SRC, k);
        if (id != 0) begin
          sq[k][sq_tail[k]] = id;
          sq_tail[k] = (sq_tail[k] + 1) % 64;
        end
      end
      src_queued[SRC] += (sq_tail[k] - sq_head[k] + 64) % 64;
    end

    // Inject, finishing open packets first when a stop is asked
    loc_in_valid <= 1'b0;
    choice = -1;
    if (ready && !stop_ack && !chip_hold && rnd(1000) < send_rate[SRC]) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        v = (send_rr + k) % NUM_VCS;
        if (sq_head[v] != sq_tail[v] && icred[v] > 0 && (cur_idx[v] > 0 || !stop) && (chip_pause_at == 0 || cur_idx[v] != chip_pause_at)) begin
          choice = v;
          break;
        end
      end
    end
    if (choice >= 0) begin
      id = sq[choice][sq_head[choice]];
      idx = cur_idx[choice];
      flit = flit_of(id, idx);
      sent(id, idx, cycle + 1);
      icred[choice]--;
      src_flits[SRC]++;
      loc_in_valid <= 1'b1;
      loc_in_flit <= flit;
      cur_idx[choice]++;
      if (cur_idx[choice] == p_len[id]) begin
        cur_idx[choice] = 0;
        sq_head[choice] = (sq_head[choice] + 1) % 64;
      end
      send_rr = (choice + 1) % NUM_VCS;
    end

    // Stop handshake
    busy = 1'b0;
    for (int k = 0; k < NUM_VCS; k++) begin
      if (cur_idx[k] > 0) begin
        busy = 1'b1;
      end
    end
    if (!stop) begin
      stop_ack = 1'b0;
    end else if (ready && !busy) begin
      stop_ack = 1'b1;
    end
    loc_stop_ack <= stop_ack;

    // Publish state
    for (int k = 0; k < NUM_VCS; k++) begin
      chip_icred[k] = icred[k];
      sink_occ[SRC][k] = eocc[k];
    end
  end

endmodule
