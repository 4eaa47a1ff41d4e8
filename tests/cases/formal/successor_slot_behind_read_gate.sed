s/always_ff @(posedge slot_clk)/always_ff @(posedge read_clk)/
