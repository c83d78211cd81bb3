// Pin rules of the router

module router_tb_checks
  import router_pkg::*;
  import router_model_pkg::*;
  import router_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         fabric_clk,
  input logic         fabric_rst_n,
  input logic [159:0] hop_n_tx_word,
  input logic [159:0] hop_e_tx_word,
  input logic [159:0] hop_s_tx_word,
  input logic [159:0] hop_w_tx_word,
  input logic         loc_ready,
  input logic         loc_stop_req,
  input logic         loc_stop_ack,
  input logic         loc_out_valid,
  input logic         loc_in_credit,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp
);

  // The router side leaves reset on the fourth edge after rst_n rises, and the hop ports stay in RESET for RESET_CYCLES
  // more. The INIT pipeline (TX2, TX3) gets up to four edges beyond that to put the first INIT on the pins.
  localparam int RESET_END_EDGE = 4;
  localparam int QUIET_EDGES = RESET_END_EDGE + RESET_CYCLES;
  localparam int INIT_LATEST_EDGE = QUIET_EDGES + 4;

  int reset_edges;
  int since_release;
  bit init_seen [4];
  int fabric_reset_edges;
  bit ready_prev;
  bit stop_ack_prev;
  bit hresp_prev;
  bit hready_prev;

  initial begin
    reset_edges = 0;
    since_release = 1000;
    fabric_reset_edges = 0;
    ready_prev = 1'b0;
    stop_ack_prev = 1'b0;
    hresp_prev = 1'b0;
    hready_prev = 1'b1;
  end

  // Router side
  always @(posedge clk) begin
    bit in_reset;
    bit quiet;
    logic [159:0] words [4];
    if (!rst_n) begin
      reset_edges++;
      since_release = 0;
    end else begin
      if (reset_edges > 0) begin
        since_release = 1;
      end else if (since_release < 1000) begin
        since_release++;
      end
      reset_edges = 0;
    end
    in_reset = reset_edges >= 3 || (since_release >= 1 && since_release <= RESET_END_EDGE);
    quiet = reset_edges >= 3 || (since_release >= 1 && since_release <= QUIET_EDGES);
    words = '{hop_n_tx_word, hop_e_tx_word, hop_s_tx_word, hop_w_tx_word};

    if (judge) begin
      // Quiet pins through a reset and the link RESET state after it
      if (quiet) begin
        for (int p = 0; p < 4; p++) begin
          if (words[p] != 160'd0) begin
            if (since_release == 0) begin
              fail($sformatf("%s hop port sent a word that is not all-zero while rst_n is asserted", port_name(p)));
            end else begin
              fail($sformatf("%s hop port sent a word that is not all-zero %0d edges after rst_n rose, before its RESET state ended",
                             port_name(p), since_release));
            end
          end
          init_seen[p] = 1'b0;
        end
      end
      if (in_reset && loc_ready) begin
        fail("loc_ready is 1 while the router side is in reset");
      end

      // First INIT on time after the RESET state
      if (reset_edges == 0 && since_release > QUIET_EDGES && since_release <= INIT_LATEST_EDGE) begin
        for (int p = 0; p < 4; p++) begin
          if (!init_seen[p] && words[p] != 160'd0) begin
            if (!is_init(words[p])) begin
              fail($sformatf("%s hop port: first word after its RESET state is not INIT: %h", port_name(p), words[p]));
            end
            init_seen[p] = 1'b1;
          end
          if (since_release == INIT_LATEST_EDGE && !init_seen[p]) begin
            fail($sformatf("%s hop port sent no INIT within %0d edges after rst_n rose", port_name(p), INIT_LATEST_EDGE));
          end
        end
      end

      // A dark port is clamped and asks to stop
      if (!loc_ready) begin
        if (!loc_stop_req) begin
          fail("loc_stop_req is 0 while loc_ready is 0");
        end
        if (loc_out_valid || loc_in_credit) begin
          fail("local port output active while loc_ready is 0");
        end
      end

      // Clamps close only after the stop acknowledgement
      if (ready_prev && !loc_ready && !stop_ack_prev && reset_edges == 0 && since_release > 3) begin
        fail("loc_ready fell before loc_stop_ack was raised");
      end
      if (hold_loc_ready && ready_prev && !loc_ready) begin
        fail("loc_ready fell in a run that must leave the local port alone");
      end
    end
    ready_prev = loc_ready;
    stop_ack_prev = loc_stop_ack;
  end

  // Register port side
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
    if (judge) begin
      if (fabric_reset_edges >= 3 && (!ahb_hreadyout || ahb_hresp)) begin
        fail("register port not idle (HREADYOUT 1, HRESP 0) while fabric_rst_n is asserted");
      end

      // Two-cycle ERROR response
      if (fabric_reset_edges == 0) begin
        if (ahb_hresp && ahb_hreadyout && !(hresp_prev && !hready_prev)) begin
          fail("ERROR response without its first cycle");
        end
        if (hresp_prev && !hready_prev && !(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response did not end in its second cycle");
        end
        if (!ahb_hresp && !hready_prev && hresp_prev) begin
          fail("ERROR response dropped HRESP in its second cycle");
        end
      end
    end
    hresp_prev = ahb_hresp;
    hready_prev = ahb_hreadyout;
  end

endmodule
