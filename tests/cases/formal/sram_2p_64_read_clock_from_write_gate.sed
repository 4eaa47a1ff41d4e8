s/^    \.rclk      (read_clk),$/    .rclk      (write_clk),/
