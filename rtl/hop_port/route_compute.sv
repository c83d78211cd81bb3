// XY route computation

module route_compute
  import router_pkg::*;
(
  input  logic [1:0] node_x,
  input  logic [1:0] node_y,
  input  logic [1:0] dst_x,
  input  logic [1:0] dst_y,
  output logic [2:0] route
);

  // Resolve x before y
  always_comb begin
    if (dst_x > node_x) begin
      route = ROUTE_EAST;
    end else if (dst_x < node_x) begin
      route = ROUTE_WEST;
    end else if (dst_y > node_y) begin
      route = ROUTE_NORTH;
    end else if (dst_y < node_y) begin
      route = ROUTE_SOUTH;
    end else begin
      route = ROUTE_LOCAL;
    end
  end

endmodule
