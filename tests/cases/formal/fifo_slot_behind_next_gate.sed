s/always_ff @(posedge slot_clk\[slot\])/always_ff @(posedge slot_clk[(slot + 1) % DEPTH])/
