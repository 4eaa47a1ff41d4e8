// Words A and B of one symbolic tag read back from the outstanding-request table as written.
module ost_readback
  import dmu_pkg::*;
(
  input logic                clk,
  input logic                alloc_valid,
  input logic [TAG_BITS-1:0] alloc_tag,
  input logic [63:0]         alloc_word_a,
  input logic [63:0]         alloc_word_b,
  input logic                retire_request,
  input logic [TAG_BITS-1:0] retire_tag,
  input logic                send_valid,
  input logic [TAG_BITS-1:0] send_tag
);

  logic        retire_grant;
  logic [63:0] retire_word_a;
  logic [3:0]  bank_busy;
  logic [63:0] send_word_a;
  logic [63:0] send_word_b;

  dmu_ost u_ost (
    .clk            (clk),
    .rst            (1'b0),
    .test_enable    (1'b0),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_word_a   (alloc_word_a),
    .alloc_word_b   (alloc_word_b),
    .retire_request (retire_request),
    .retire_tag     (retire_tag),
    .retire_grant   (retire_grant),
    .retire_word_a  (retire_word_a),
    .bank_busy      (bank_busy),
    .send_valid     (send_valid),
    .send_tag       (send_tag),
    .send_word_a    (send_word_a),
    .send_word_b    (send_word_b)
  );

  // CLOCK
  // The clock changes in every step, so that no stretch of the induction
  // passes without a rising edge.
  clock_toggle u_clock (
    .clk (clk)
  );

  // PORT RULES
  // The send arbiter offers a candidate only while its bank is free.
  always_comb begin
    assume (!send_valid || !bank_busy[send_tag[1:0]]);
  end

  // SYMBOLIC TAG AND BIT
  // One bit of each word is checked, at a place that the proof chooses
  // freely, so that every bit is covered and each memory keeps one bit.
  logic [TAG_BITS-1:0] tag;       // any value, never changes
  logic [5:0]          data_bit;  // any value, never changes

  always_ff @(posedge clk) begin
    tag <= tag;
    data_bit <= data_bit;
  end

  // KEPT ROWS
  // Every memory keeps the chosen bit of the row that an allocate of the tag
  // writes in it, so the proof follows the tag wherever the table places it.
  logic allocate;

  assign allocate = alloc_valid && alloc_tag == tag;

  for (genvar bank = 0; bank < 2; bank++) begin : g_kept
    always_comb begin
      assume (u_ost.g_bank[bank].u_word_a.u_macro.kept_bit == data_bit);
      assume (u_ost.g_bank[bank].u_word_b.u_macro.kept_bit == data_bit);
    end

    always_ff @(posedge clk) begin
      if (allocate && u_ost.g_bank[bank].u_word_a.u_macro.ce_in && u_ost.g_bank[bank].u_word_a.u_macro.we_in) begin
        assume (u_ost.g_bank[bank].u_word_a.u_macro.kept_row == u_ost.g_bank[bank].u_word_a.u_macro.addr_in);
      end
      if (allocate && u_ost.g_bank[bank].u_word_b.u_macro.ce_in && u_ost.g_bank[bank].u_word_b.u_macro.we_in) begin
        assume (u_ost.g_bank[bank].u_word_b.u_macro.kept_row == u_ost.g_bank[bank].u_word_b.u_macro.addr_in);
      end
    end
  end

  // EXPECTED WORDS
  logic written;
  logic expected_a;
  logic expected_b;
  logic send_check;
  logic retire_check;

  initial begin
    written = 1'b0;
    send_check = 1'b0;
    retire_check = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      written <= 1'b1;
      expected_a <= alloc_word_a[data_bit];
      expected_b <= alloc_word_b[data_bit];
    end
    send_check <= written && send_valid && send_tag == tag;
    retire_check <= written && retire_grant && retire_tag == tag;
  end

  // READ BACK
  always_ff @(posedge clk) begin
    if (send_check) begin
      assert (send_word_a[data_bit] == expected_a);
      assert (send_word_b[data_bit] == expected_b);
    end
    if (retire_check) begin
      assert (retire_word_a[data_bit] == expected_a);
    end
  end

  // REACHED
  always_ff @(posedge clk) begin
    cover (send_check);
    cover (retire_check);
  end

endmodule
