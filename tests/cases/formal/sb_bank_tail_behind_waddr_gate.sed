s/always_ff @(posedge tail_clk)/always_ff @(posedge waddr_clk)/
