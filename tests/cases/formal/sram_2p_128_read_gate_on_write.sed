s/^    \.enable      (re),$/    .enable      (we),/
