// Register port crossing, clk side

module register_crossing
  import router_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Request from the fabric_clk side
  input  logic                   req,
  input  logic                   req_write,
  input  logic [3:0]             req_index,
  input  logic [1:0]             req_data,
  output logic                   ack,
  output logic [31:0]            ack_data,

  // Local port controller
  output logic                   cmd_down,
  output logic                   cmd_up,
  input  logic [2:0]             loc_state,
  input  logic                   loc_busy,

  // Counters
  input  logic [31:0]            loc_drops,
  input  logic [3:0]             link_up,
  input  logic [3:0][15:0]       crc_errors,
  input  logic [3:0][15:0]       replays
);

  localparam logic [3:0] INDEX_LOC_CMD = 4'd3;
  localparam logic [3:0] INDEX_LOC_STATUS = 4'd4;
  localparam logic [3:0] INDEX_LOC_DROPS = 4'd5;
  localparam logic [3:0] INDEX_LINK_STATUS = 4'd6;
  localparam logic [3:0] INDEX_LINK_N = 4'd8;

  logic        req_s;
  logic [2:0]  settle;
  logic [1:0]  req_seen;
  logic        settled;
  logic        armed;
  logic        take;
  logic [31:0] read_value;

  sync_2ff u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (req),
    .data_out(req_s)
  );

  // Trust req_s from the third cycle after this side's reset
  // The synchronizer shows its reset value for two cycles. The request rises on the edge that samples the access's address phase, so req_s in that cycle tells whether the access was sampled before this side left reset, within one clk cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign settled = settle[2];

  // Act only on a request raised after this side's reset
  // A request raised while this side was in reset is answered without carrying out its command. rst_n lasts at least 16 cycles, which covers an access whose request waited for the last acknowledge to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (settled && !req_s) begin
      armed <= 1'b1;
    end
  end

  // Read the request fields once the request has been seen for four cycles
  // The data are launched a fabric_clk cycle after the request and settle within one clk period (the crossing's max delay), which is 3.44 ns after the request against at least 3.76 ns here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= '0;
    end else begin
      req_seen <= {req_seen[0], req_s};
    end
  end

  assign take = settled && req_s && req_seen[1] && !ack;

  // Sample the addressed value
  always_comb begin
    read_value = '0;
    case (req_index)
      INDEX_LOC_STATUS: read_value = {23'd0, loc_busy, 5'd0, loc_state};
      INDEX_LOC_DROPS: read_value = loc_drops;
      INDEX_LINK_STATUS: read_value = {28'd0, link_up};
      default: begin
        if (req_index >= INDEX_LINK_N) begin
          read_value = {replays[req_index[1:0]], crc_errors[req_index[1:0]]};
        end
      end
    endcase
  end

  // Answer the request and drop the acknowledge when it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      cmd_down <= 1'b0;
      cmd_up <= 1'b0;
    end else begin
      cmd_down <= 1'b0;
      cmd_up <= 1'b0;
      if (take) begin
        ack <= 1'b1;
        if (armed && req_write && req_index == INDEX_LOC_CMD) begin
          cmd_down <= (req_data == 2'b01);
          cmd_up <= (req_data == 2'b10);
        end
      end else if (ack && !req_s) begin
        ack <= 1'b0;
      end
    end
  end

  // Hold the read data through either reset
  // The fabric side may still be loading them when rst_n asserts, so they change only when a request is taken.
  always_ff @(posedge clk) begin
    if (take) begin
      ack_data <= req_write ? '0 : read_value;
    end
  end

  // Enable the checks after the first reset
  logic check_on;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (check_on)
  );

  // Check the request fields as this side takes them
  // They must not move in the cycle before the take, whichever reset acted.
  always @(posedge clk) begin
    if (check_on && $past(check_on)) begin
      assert (!take || (req_write == $past(req_write) && req_index == $past(req_index) && req_data == $past(req_data)))
        else $error("register_crossing: request fields changed while the request was crossing");
    end
  end

endmodule
