s/always_ff @(posedge payload_clk)/always_ff @(posedge data_clk)/
