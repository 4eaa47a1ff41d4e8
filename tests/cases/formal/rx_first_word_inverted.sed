s/^  assign first_word_enable = rx_valid_q & rx_sof_q;$/  assign first_word_enable = ~(rx_valid_q \& rx_sof_q);/
