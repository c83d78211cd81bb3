// Link receiver and link state

module link_rx
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            node_x,
  input  logic [1:0]            node_y,
  input  logic [WORD_BITS-1:0]  link_rx_word,
  output logic [1:0]            link_state,
  output logic                  link_up,
  output logic                  restart,
  output logic                  crc_error,
  output logic                  buffer_valid,
  output logic                  buffer_inserted,
  output logic [FLIT_BITS-1:0]  buffer_flit,
  output logic [2:0]            buffer_route,
  output logic                  credit_valid,
  output logic [VC_BITS-1:0]    credit_vc,
  output logic                  ack_valid,
  output logic [5:0]            ack_number,
  output logic                  ack_nack,
  output logic                  nack_request,
  output logic [5:0]            last_accepted
);

  localparam int RESET_BITS = $clog2(RESET_CYCLES);

  logic [WORD_BITS-1:0] rx_word;
  logic [1:0]           node_x_q;
  logic [1:0]           node_y_q;
  logic [RESET_BITS-1:0] reset_count;
  logic [5:0]           expected;
  logic                 error_episode;
  logic [NUM_VCS-1:0]   packet_open;
  logic [NUM_VCS-1:0]   poison_pending;

  logic [15:0]          computed_crc;
  logic                 clean;
  logic [2:0]           credit_code;
  logic                 is_init;
  logic                 seen;
  logic                 flit_valid;
  logic                 sequenced;
  logic                 running;
  logic                 joins_run;
  logic                 as_run;
  logic                 reset_done;
  logic                 accept;
  logic                 accept_flit;
  logic                 credit_taken;
  logic [VC_BITS-1:0]   flit_vc;
  logic [2:0]           route;
  logic [1:0]           next_state;
  logic                 start_restart;
  logic                 insert_poison;
  logic [NUM_VCS-1:0]   poison_select;
  logic [VC_BITS-1:0]   poison_vc;
  logic [FLIT_BITS-1:0] poison_flit;

  // Register the link word and the node straps (RX1)
  always_ff @(posedge clk) begin
    rx_word <= link_rx_word;
    node_x_q <= node_x;
    node_y_q <= node_y;
  end

  // Check the CRC and classify the word (RX2)
  crc16_144 u_crc (
    .data (rx_word[CREDIT_HI:0]),
    .crc  (computed_crc)
  );

  assign clean = computed_crc == rx_word[CRC_HI:CRC_LO];
  assign credit_code = rx_word[CREDIT_HI:CREDIT_LO];
  assign is_init = credit_code == CREDIT_INIT;
  assign seen = rx_word[0];
  assign flit_valid = rx_word[HDR_VALID];
  assign sequenced = flit_valid || (credit_code != 3'd0 && !is_init);
  assign running = link_state == LINK_RUN;
  assign joins_run = link_state == LINK_INIT2 && clean && !is_init;
  assign as_run = running || joins_run;
  assign accept = as_run && clean && !is_init && sequenced && rx_word[SEQ_HI:SEQ_LO] == expected;
  assign accept_flit = accept && flit_valid;
  assign flit_vc = rx_word[HDR_VC_HI:HDR_VC_LO];
  assign credit_taken = accept && credit_code != 3'd0 && credit_code <= 3'(NUM_VCS);

  route_compute u_route (
    .node_x (node_x_q),
    .node_y (node_y_q),
    .dst_x  (rx_word[HDR_DX_HI:HDR_DX_LO]),
    .dst_y  (rx_word[HDR_DY_HI:HDR_DY_LO]),
    .route  (route)
  );

  // Hold RESET until the old link's words have drained
  assign reset_done = reset_count == RESET_BITS'(RESET_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= '0;
    end else if (link_state == LINK_RESET) begin
      reset_count <= reset_count + 1'b1;
    end
  end

  // Step the link state
  always_comb begin
    next_state = link_state;
    start_restart = 1'b0;
    case (link_state)
      LINK_RESET: begin
        if (reset_done) begin
          next_state = LINK_INIT1;
          start_restart = 1'b1;
        end
      end
      LINK_INIT1: begin
        if (clean && is_init) begin
          next_state = LINK_INIT2;
        end
      end
      LINK_INIT2: begin
        if (clean && (!is_init || seen)) begin
          next_state = LINK_RUN;
        end
      end
      default: begin
        if (clean && is_init && !seen) begin
          next_state = LINK_INIT2;
          start_restart = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_RESET;
      link_up <= 1'b0;
      restart <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      link_state <= next_state;
      link_up <= next_state == LINK_RUN;
      restart <= start_restart;
      crc_error <= running && !clean;
    end
  end

  // Track sequence numbers and error episodes
  always_ff @(posedge clk) begin
    if (!rst_n || start_restart) begin
      expected <= '0;
      last_accepted <= 6'd63;
      error_episode <= 1'b0;
      nack_request <= 1'b0;
    end else begin
      if (accept) begin
        expected <= expected + 1'b1;
        last_accepted <= expected;
      end
      if (accept) begin
        error_episode <= 1'b0;
      end else if (running && !clean) begin
        error_episode <= 1'b1;
      end
      nack_request <= running && !clean && !error_episode;
    end
  end

  // Pass on ack, nack and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      credit_valid <= 1'b0;
      credit_vc <= '0;
    end else begin
      ack_valid <= as_run && clean && !is_init;
      credit_valid <= credit_taken;
      if (credit_taken) begin
        credit_vc <= credit_code - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ack_number <= rx_word[ACK_HI:ACK_LO];
    ack_nack <= rx_word[NACK_BIT];
  end

  // Track open inbound packets and queue a poisoned tail for each at a restart
  always_comb begin
    poison_select = poison_pending & (~poison_pending + 1'b1);
    poison_vc = '0;
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      if (poison_select[vc]) begin
        poison_vc = VC_BITS'(vc);
      end
    end
    insert_poison = poison_pending != '0;
    poison_flit = '0;
    poison_flit[HDR_VALID] = 1'b1;
    poison_flit[HDR_TAIL] = 1'b1;
    poison_flit[HDR_POISON] = 1'b1;
    poison_flit[HDR_VC_HI:HDR_VC_LO] = poison_vc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= '0;
      poison_pending <= '0;
    end else if (start_restart) begin
      packet_open <= '0;
      poison_pending <= packet_open;
    end else begin
      poison_pending <= poison_pending & ~poison_select;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (accept_flit && flit_vc == VC_BITS'(vc)) begin
          packet_open[vc] <= !rx_word[HDR_TAIL];
        end
      end
    end
  end

  // Hand the flit to the VC buffer (RX2 register)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_inserted <= 1'b0;
    end else begin
      buffer_valid <= accept_flit || insert_poison;
      buffer_inserted <= insert_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_poison) begin
      buffer_flit <= poison_flit;
    end else begin
      buffer_flit <= rx_word[FLIT_BITS-1:0];
    end
    buffer_route <= route;
  end

  // Enable the checks after the first reset
  logic check_on;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (check_on)
  );

  // Local invariants
  always @(posedge clk) begin
    if (check_on) begin
      assert (!(insert_poison && accept_flit))
        else $error("link_rx: accepted flit met a pending poisoned tail");
      assert (!accept_flit || flit_vc < VC_BITS'(NUM_VCS))
        else $error("link_rx: accepted flit on VC %0d out of range", flit_vc);
      assert (link_state == LINK_RUN || (!error_episode && !nack_request))
        else $error("link_rx: error episode or nack outside RUN");
    end
  end

endmodule
