s/^    \.enable      (ce),$/    .enable      (ce \&\& !we),/
