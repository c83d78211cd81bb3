// Reset synchronizer and fan-out registers

module reset_fanout #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst_out_n
);

  logic sync_rst_n;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .sync_rst_n(sync_rst_n)
  );

  // Drive each reset tree from its own register
  // The keep attribute stops synthesis from merging the copies back into one flop.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      rst_out_n[copy] <= sync_rst_n;
    end
  end

endmodule
