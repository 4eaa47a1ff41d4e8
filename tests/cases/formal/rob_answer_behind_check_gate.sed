s/always_ff @(posedge answer_clk)/always_ff @(posedge check_clk)/
