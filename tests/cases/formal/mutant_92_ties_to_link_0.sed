s/^  assign take_link = (rsp_valid\[0\] && rsp_valid\[1\]) ? prefer_link : rsp_valid\[1\];$/  assign take_link = (rsp_valid[0] \&\& rsp_valid[1]) ? 1'b0 : rsp_valid[1];/
