// Route table lookup in two clk_core stages, lowest matching entry first.
module dmu_route
  import dmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       lookup_valid,
  input  logic [39:0]                lookup_addr,

  input  logic [ROUTES-1:0]          route_valid,
  input  logic [ROUTES-1:0][39:0]    route_base,
  input  logic [ROUTES-1:0][39:0]    route_limit,
  input  logic [ROUTES-1:0][5:0]     route_chip,
  input  logic [ROUTES-1:0][1:0]     route_links,

  output logic                       in_route_hit,
  output logic [5:0]                 in_route_chip,
  output logic [1:0]                 in_route_links
);

  // RANGE COMPARE
  // Each bound is compared in groups of four bits whose results join in a
  // balanced tree. Written as plain magnitude compares, synthesis chose a
  // ripple chain about twenty cells deep, which missed the 1.125 GHz grade.
  function automatic logic not_below(input logic [39:0] value, input logic [39:0] bound);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = '0;
    equal = '1;
    for (int group = 0; group < 10; group++) begin
      greater[group] = value[4*group +: 4] > bound[4*group +: 4];
      equal[group] = value[4*group +: 4] == bound[4*group +: 4];
    end
    for (int level = 0; level < 4; level++) begin
      for (int pair = 0; pair < (8 >> level); pair++) begin
        greater[pair] = greater[2*pair + 1] | (equal[2*pair + 1] & greater[2*pair]);
        equal[pair] = equal[2*pair + 1] & equal[2*pair];
      end
    end
    return greater[0] | equal[0];
  endfunction

  logic [ROUTES-1:0] match_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ROUTES; entry++) begin
      match_q[entry] <= lookup_valid & route_valid[entry]
                      & not_below(lookup_addr, route_base[entry])
                      & not_below(route_limit[entry], lookup_addr);
    end
  end

  // PRIORITY SELECT
  logic       found;
  logic [5:0] chip;
  logic [1:0] links;

  always_comb begin
    found = 1'b0;
    chip = '0;
    links = '0;
    for (int entry = ROUTES - 1; entry >= 0; entry--) begin
      if (match_q[entry]) begin
        found = 1'b1;
        chip = route_chip[entry];
        links = route_links[entry];
      end
    end
  end

  // An entry with no link hides the entries above it and still reads as a miss.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_route_hit <= 1'b0;
      in_route_chip <= '0;
      in_route_links <= '0;
    end else begin
      in_route_hit <= found & (links != 2'b00);
      in_route_chip <= chip;
      in_route_links <= links;
    end
  end

endmodule
