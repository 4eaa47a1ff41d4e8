s/always_ff @(posedge entry_clk\[entry\])/always_ff @(posedge entry_clk[(entry + 1) % TX_QUEUE_DEPTH])/
