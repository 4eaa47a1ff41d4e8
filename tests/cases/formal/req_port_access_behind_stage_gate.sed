s/always_ff @(posedge access_clk)/always_ff @(posedge stage_clk)/
