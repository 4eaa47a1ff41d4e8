s/_tag\[TAG_BITS-1:1\];/_tag[TAG_BITS-2:0];/
