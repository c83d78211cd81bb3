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
  logic [1:0]  settle;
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

  // The synchronizer shows its reset value for two cycles, so trust req_s only after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Act only on a request raised after this side's reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (settled && !req_s) begin
      armed <= 1'b1;
    end
  end

  assign take = settled && req_s && !ack;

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
      ack_data <= '0;
      cmd_down <= 1'b0;
      cmd_up <= 1'b0;
    end else begin
      cmd_down <= 1'b0;
      cmd_up <= 1'b0;
      if (take) begin
        ack <= 1'b1;
        ack_data <= req_write ? '0 : read_value;
        if (armed && req_write && req_index == INDEX_LOC_CMD) begin
          cmd_down <= (req_data == 2'b01);
          cmd_up <= (req_data == 2'b10);
        end
      end else if (ack && !req_s) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
