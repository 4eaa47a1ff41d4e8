s/^    \.enable      (ce),$/    .enable      (we),/
