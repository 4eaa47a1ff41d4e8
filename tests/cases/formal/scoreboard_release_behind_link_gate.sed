s/always_ff @(posedge release_clk)/always_ff @(posedge link_clk)/
