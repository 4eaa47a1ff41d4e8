// Place of one tag's words in the outstanding-request table, bound into the read-back check.
module ost_organization
  import dmu_pkg::*;
(
  input logic                clk,
  input logic [TAG_BITS-1:0] tag,
  input logic                written,
  input logic                expected_a,
  input logic                expected_b
);

  // Words A and B of a written tag stand in row tag[8:1] of the two memories
  // of bank tag[0]. These make the read-back properties inductive.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (written && tag[0] == bank[0]) begin
        assert (u_ost.g_bank[bank].u_word_a.u_macro.kept_row == tag[TAG_BITS-1:1]);
        assert (u_ost.g_bank[bank].u_word_b.u_macro.kept_row == tag[TAG_BITS-1:1]);
        assert (u_ost.g_bank[bank].u_word_a.u_macro.kept_value == expected_a);
        assert (u_ost.g_bank[bank].u_word_b.u_macro.kept_value == expected_b);
      end
    end
  end

endmodule

bind ost_readback ost_organization u_organization (.*);
