// Credits owed to the far end

module credit_return
  import router_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        link_state,
  input  logic [NUM_VCS-1:0][OCC_BITS-1:0]  occupancy,
  input  logic                              insert_valid,
  input  logic [VC_BITS-1:0]                insert_vc,
  input  logic                              pop_valid,
  input  logic [VC_BITS-1:0]                pop_vc,
  input  logic                              credit_sent,
  output logic                              offer_valid,
  output logic [VC_BITS-1:0]                offer_vc
);

  localparam int COUNT_BITS = OCC_BITS + 1;

  logic [NUM_VCS-1:0][COUNT_BITS-1:0]        waiting;
  logic [VC_BITS-1:0]                        last_served;
  logic [NUM_VCS-1:0]                        positive;
  logic [NUM_VCS-1:0]                        freed;
  logic [NUM_VCS-1:0]                        sent;
  logic [NUM_VCS-1:0]                        charged;
  logic [VC_BITS-1:0]                        candidate;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      positive[vc] = $signed(waiting[vc]) > 0;
      freed[vc] = pop_valid && pop_vc == VC_BITS'(vc);
      sent[vc] = credit_sent && offer_vc == VC_BITS'(vc);
    end
  end

  // Offer the next VC after the last one served that is owed a credit
  always_comb begin
    offer_valid = 1'b0;
    offer_vc = '0;
    candidate = last_served;
    for (int step = 0; step < NUM_VCS; step++) begin
      if (candidate == VC_BITS'(NUM_VCS - 1)) begin
        candidate = '0;
      end else begin
        candidate = candidate + 1'b1;
      end
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (!offer_valid && candidate == VC_BITS'(vc) && positive[vc]) begin
          offer_valid = 1'b1;
          offer_vc = candidate;
        end
      end
    end
  end

  // Charge each poisoned tail to its VC a cycle after it is written
  // The occupancy shows the tail from then on. A tail that lands after the link is back in RUN would otherwise never lower the count, since no credit of the far end paid for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charged <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        charged[vc] <= insert_valid && insert_vc == VC_BITS'(vc);
      end
    end
  end

  // Hold each count at its free slots less the kept one until the link runs
  // A poisoned tail written into the kept slot leaves the count at -1 for a while.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= VC_BITS'(NUM_VCS - 1);
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        waiting[vc] <= COUNT_BITS'(HOP_CREDITS);
      end
    end else begin
      if (credit_sent) begin
        last_served <= offer_vc;
      end
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (link_state != LINK_RUN) begin
          waiting[vc] <= COUNT_BITS'(HOP_CREDITS) - COUNT_BITS'(occupancy[vc]);
        end else begin
          waiting[vc] <= waiting[vc] + COUNT_BITS'(freed[vc]) - COUNT_BITS'(sent[vc]) - COUNT_BITS'(charged[vc]);
        end
      end
    end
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
      assert (!credit_sent || offer_valid)
        else $error("credit_return: credit sent with none owed");
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        assert (link_state != LINK_RUN || $signed(waiting[vc]) <= $signed(COUNT_BITS'(HOP_CREDITS)))
          else $error("credit_return: VC %0d owes more than its buffer", vc);
        assert ($signed(waiting[vc]) >= -$signed(COUNT_BITS'(1)))
          else $error("credit_return: VC %0d below -1", vc);
      end
    end
  end

endmodule
