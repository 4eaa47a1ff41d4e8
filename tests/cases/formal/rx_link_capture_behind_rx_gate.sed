s/always_ff @(posedge capture_clk)/always_ff @(posedge first_word_clk)/
