// Start-word check bound into the receive side of a link.
module rx_link_first_word_check (
  input logic        clk_rx,
  input logic        rx_rst,
  input logic        test_enable,
  input logic        rx_valid_q,
  input logic        rx_sof_q,
  input logic [63:0] rx_data_q,
  input logic        flit_open,
  input logic [63:0] first_word
);

  logic [63:0] start_word;
  logic        reset_seen;

  initial reset_seen = 1'b0;

  // Functional mode
  always_comb begin
    assume (!test_enable);
  end

  always_ff @(posedge clk_rx) begin
    if (rx_valid_q && rx_sof_q) begin
      start_word <= rx_data_q;
    end
    if (rx_rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rx_rst) begin
      assert (!flit_open || first_word == start_word);
    end
  end

endmodule

bind dmu_rx_link rx_link_first_word_check u_first_word_check (.*);
