// Link and drop counters

module link_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       stat_crc_error,
  input  logic [3:0]       stat_replay,
  input  logic             drop_grant,
  output logic [3:0][15:0] crc_errors,
  output logic [3:0][15:0] replays,
  output logic [31:0]      loc_drops
);

  logic drop_pulse;

  // Register the drop pulse next to its counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drop_grant;
    end
  end

  // Count events, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
      replays <= '0;
      loc_drops <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        crc_errors[link] <= crc_errors[link] + 16'(stat_crc_error[link]);
        replays[link] <= replays[link] + 16'(stat_replay[link]);
      end
      if (drop_pulse) begin
        loc_drops <= loc_drops + 32'd1;
      end
    end
  end

endmodule
