// Isolation clamp

module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  assign out_data = in_data & {WIDTH{iso_n}};

endmodule
