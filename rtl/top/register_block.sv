// AHB-Lite register block

module register_block
  import router_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Static straps
  input  logic [1:0]  node_x,
  input  logic [1:0]  node_y,

  // Request to the clk side
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [1:0]  req_data,
  input  logic        ack,
  input  logic [31:0] ack_data
);

  localparam logic [31:0] ID_VALUE = 32'h5152_0001;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_NODE = 4'd1;
  localparam logic [3:0] INDEX_SCRATCH = 4'd2;
  localparam logic [3:0] INDEX_LOC_CMD = 4'd3;
  localparam logic [3:0] INDEX_UNUSED = 4'd7;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    CAPTURE,
    REQUEST,
    WAIT_ACK
  } phase_t;

  phase_t      phase;
  logic        ack_s;
  logic        accept;
  logic [3:0]  index;
  logic        address_ok;
  logic        error;
  logic        crossing;
  logic        write_scratch;
  logic [31:0] scratch;
  logic [31:0] scratch_now;
  logic [31:0] read_value;

  sync_2ff u_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (ack),
    .data_out(ack_s)
  );

  // Decode the address phase
  assign accept = hsel & (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ) & hready & (phase == IDLE || phase == ERROR_LAST);
  assign index = haddr[5:2];
  assign address_ok = (haddr[11:6] == '0) && (haddr[1:0] == 2'b00) && (index != INDEX_UNUSED) && (index < 4'd12);
  assign error = !address_ok || (hsize != 3'd2);
  assign crossing = (index >= INDEX_LOC_CMD) && (!hwrite || index == INDEX_LOC_CMD);

  // Forward a SCRATCH write in its data phase to a read right behind it
  assign scratch_now = write_scratch ? hwdata : scratch;

  always_comb begin
    case (index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_NODE: read_value = {12'd0, 4'(NUM_VCS), 6'd0, node_y, 6'd0, node_x};
      default: read_value = scratch_now;
    endcase
  end

  // Write SCRATCH in the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= hwdata;
    end
  end

  // Run the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_scratch <= 1'b0;
      req <= 1'b0;
    end else begin
      write_scratch <= 1'b0;
      case (phase)
        IDLE, ERROR_LAST: begin
          hresp <= 1'b0;
          hreadyout <= 1'b1;
          phase <= IDLE;
          if (accept) begin
            if (error) begin
              hresp <= 1'b1;
              hreadyout <= 1'b0;
              phase <= ERROR_FIRST;
            end else if (crossing) begin
              hreadyout <= 1'b0;
              req <= !ack_s;
              phase <= CAPTURE;
            end else if (hwrite) begin
              write_scratch <= (index == INDEX_SCRATCH);
            end else begin
              hrdata <= read_value;
            end
          end
        end
        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          phase <= ERROR_LAST;
        end
        CAPTURE: begin
          phase <= req ? WAIT_ACK : REQUEST;
        end
        REQUEST: begin
          if (!ack_s) begin
            req <= 1'b1;
            phase <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_s) begin
            req <= 1'b0;
            hrdata <= ack_data;
            hreadyout <= 1'b1;
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Load the request fields out of reset only
  // The clk side may still take a request that fabric_rst_n has dropped, so the fields are held through that reset. The data arrive a cycle after the request rises and start as no command, so a request dropped before its data phase carries none. The clk side reads them only after seeing the request for four cycles.
  always_ff @(posedge clk) begin
    if (rst_n && accept && !error && crossing) begin
      req_write <= hwrite;
      req_index <= index;
      req_data <= 2'b00;
    end
    if (rst_n && phase == CAPTURE) begin
      req_data <= hwdata[1:0];
    end
  end

  // Enable the checks after the first reset
  logic check_on;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (check_on)
  );

  // Check the read data as this side loads them
  // The synchronizer's first stage caught the acknowledge two edges before the load, so the data must not have moved since, whichever reset acted.
  always @(posedge clk) begin
    if (check_on && $past(check_on, 2)) begin
      assert (!(phase == WAIT_ACK && ack_s) || (ack_data == $past(ack_data) && ack_data == $past(ack_data, 2)))
        else $error("register_block: read data changed while the acknowledge was crossing");
    end
  end

endmodule
