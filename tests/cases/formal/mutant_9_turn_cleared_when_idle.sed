s/^        flit_valid <= 1'b0;$/        flit_valid <= 1'b0;\n        last_slot <= 1'b0;/
