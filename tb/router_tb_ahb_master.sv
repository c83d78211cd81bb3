// AHB-Lite master on fabric_clk

module router_tb_ahb_master
  import router_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int HANG_LIMIT = 400;

  int addr_index;
  int data_index;
  int next_index;
  int gap_left;

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    addr_index = -1;
    data_index = -1;
    next_index = 0;
    gap_left = 0;
  end

  always @(posedge hclk) begin
    fabric_cycle = fabric_cycle + 1;

    // Bus reset abandons the list
    if (!hresetn) begin
      if (ahb_busy || ahb_start) begin
        ahb_aborted = 1'b1;
      end
      ahb_busy = 1'b0;
      ahb_start = 1'b0;
      addr_index = -1;
      data_index = -1;
      if (ahb_drive_in_reset) begin
        hsel <= 1'b1;
        haddr <= 12'h008;
        htrans <= NONSEQ;
        hwrite <= 1'b1;
        hsize <= 3'd2;
        hwdata <= 32'hdead_beef;
      end else begin
        hsel <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
      end
    end else begin

      // Take a new list
      if (ahb_start && !ahb_busy) begin
        ahb_start = 1'b0;
        ahb_busy = 1'b1;
        ahb_aborted = 1'b0;
        next_index = 0;
        addr_index = -1;
        data_index = -1;
        gap_left = ahb_gap[0];
        for (int i = 0; i < ahb_count; i++) begin
          ahb_done[i] = 1'b0;
          ahb_waits[i] = 0;
        end
      end

      if (ahb_busy) begin
        if (hreadyout) begin
          // Finish the data phase
          if (data_index >= 0) begin
            ahb_done[data_index] = 1'b1;
            ahb_resp[data_index] = hresp;
            ahb_rdata[data_index] = hrdata;
            ahb_end_cycle[data_index] = fabric_cycle;
          end

          // Address phase moves to data phase
          data_index = addr_index;
          if (data_index >= 0 && ahb_write[data_index]) begin
            hwdata <= ahb_wdata[data_index];
          end

          // Next address phase
          if (next_index < ahb_count && gap_left == 0) begin
            hsel <= !ahb_unselected[next_index];
            haddr <= ahb_addr[next_index];
            htrans <= NONSEQ;
            hwrite <= ahb_write[next_index];
            hsize <= ahb_size[next_index];
            ahb_addr_time[next_index] = $realtime;
            addr_index = ahb_unselected[next_index] ? -1 : next_index;
            if (ahb_unselected[next_index]) begin
              ahb_done[next_index] = 1'b1;
              ahb_resp[next_index] = 1'b0;
            end
            next_index++;
            gap_left = next_index < ahb_count ? ahb_gap[next_index] : 0;
          end else begin
            hsel <= 1'b0;
            htrans <= IDLE;
            hwrite <= 1'b0;
            addr_index = -1;
            if (gap_left > 0) begin
              gap_left--;
            end
          end
          if (data_index < 0 && addr_index < 0 && next_index >= ahb_count) begin
            ahb_busy = 1'b0;
          end
        end else if (data_index >= 0) begin
          ahb_waits[data_index]++;
          if (ahb_waits[data_index] > HANG_LIMIT) begin
            fail($sformatf("register port: transfer to 0x%03h held for %0d wait states", ahb_addr[data_index], HANG_LIMIT));
          end
        end
      end else begin
        hsel <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
      end
    end
  end

endmodule
