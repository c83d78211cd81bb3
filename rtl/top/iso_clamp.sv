// Isolation clamp

module iso_clamp #(
  parameter int WIDTH = 1,
  parameter int ENABLES = 1
) (
  input  logic [ENABLES-1:0] iso_n,
  input  logic [WIDTH-1:0]   in_data,
  output logic [WIDTH-1:0]   out_data
);

  // Place one kit AND gate per bit
  // Each clamp stays its own cell, so that the floorplan can find it and keep it outside the VDD_SW fence.
  // Bits share the enable copies in equal runs.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(in_data[i]),
      .B(iso_n[i * ENABLES / WIDTH]),
      .Y(out_data[i])
    );
  end

endmodule
