// One scoreboard bank of same-address entries with their tail tags.
module dmu_sb_bank
  import dmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // ACCESS
  input  logic                  access_valid,
  input  logic [WADDR_BITS-1:0] access_waddr,
  input  logic [TAG_BITS-1:0]   access_tag,
  output logic                  access_ok,
  output logic                  access_hit,
  output logic [TAG_BITS-1:0]   access_pred,

  // ANSWERED TAG
  input  logic                  answer_valid,
  input  logic [TAG_BITS-1:0]   answer_tag,
  output logic                  answer_freed
);

  logic [SB_ENTRIES-1:0] entry_valid;
  logic [WADDR_BITS-1:0] entry_waddr [SB_ENTRIES];
  logic [TAG_BITS-1:0]   entry_tail [SB_ENTRIES];

  // COMPARE
  // An entry whose tail is answered in this cycle is freed and no longer
  // matches, so a same-cycle access allocates afresh and is sent.
  logic [SB_ENTRIES-1:0] tail_match;
  logic [SB_ENTRIES-1:0] addr_match;
  logic [SB_ENTRIES-1:0] first_free;

  always_comb begin
    access_pred = '0;
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      tail_match[entry] = answer_valid && entry_valid[entry] && entry_tail[entry] == answer_tag;
      addr_match[entry] = entry_valid[entry] && entry_waddr[entry] == access_waddr && !tail_match[entry];
      if (addr_match[entry]) begin
        access_pred = access_pred | entry_tail[entry];
      end
    end
  end

  always_comb begin
    first_free = '0;
    for (int entry = SB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        first_free = '0;
        first_free[entry] = 1'b1;
      end
    end
  end

  assign access_hit = |addr_match;
  assign access_ok = access_hit || !(&entry_valid);
  assign answer_freed = |tail_match;

  // UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < SB_ENTRIES; entry++) begin
        if (tail_match[entry]) begin
          entry_valid[entry] <= 1'b0;
        end else if (access_valid && !access_hit && first_free[entry]) begin
          entry_valid[entry] <= 1'b1;
        end
      end
    end
  end

  // ENTRY GATES
  // The address is written at allocation only, the tail also at every hit.
  logic [SB_ENTRIES-1:0] waddr_enable;
  logic [SB_ENTRIES-1:0] tail_enable;

  for (genvar entry = 0; entry < SB_ENTRIES; entry++) begin : g_entry
    logic waddr_clk;
    logic tail_clk;

    assign waddr_enable[entry] = access_valid && !access_hit && first_free[entry];
    assign tail_enable[entry] = waddr_enable[entry] || (access_valid && addr_match[entry]);

    dmu_clock_gate u_waddr_gate (
      .clk         (clk),
      .enable      (waddr_enable[entry]),
      .test_enable (test_enable),
      .gclk        (waddr_clk)
    );

    dmu_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_enable[entry]),
      .test_enable (test_enable),
      .gclk        (tail_clk)
    );

    logic [WADDR_BITS-1:0] waddr_q;
    logic [TAG_BITS-1:0]   tail_q;

    always_ff @(posedge waddr_clk) begin
      waddr_q <= access_waddr;
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= access_tag;
    end

    assign entry_waddr[entry] = waddr_q;
    assign entry_tail[entry] = tail_q;
  end

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state. A bit starts at 0 in
  // simulation, and synthesis removes the flag because only the checks read
  // it.
  bit                    reset_seen;
  logic [SB_ENTRIES-1:0] allocated;
  logic [SB_ENTRIES-1:0] linked;

  function automatic int lowest_entry(input logic [SB_ENTRIES-1:0] bits);
    for (int entry = SB_ENTRIES - 1; entry >= 0; entry--) begin
      if (bits[entry]) begin
        lowest_entry = entry;
      end
    end
  endfunction

  // The lowest clear valid bit is the entry that an allocation takes.
  assign allocated = access_valid && !(|addr_match) ? ~entry_valid & (entry_valid + 1'b1) : '0;
  assign linked = access_valid ? addr_match : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
    if (reset_seen && !rst && !test_enable) begin
      assert ((addr_match & (addr_match - 1'b1)) == '0)
        else $error("dmu_sb_bank: address held in two entries");
      assert ((tail_match & (tail_match - 1'b1)) == '0)
        else $error("dmu_sb_bank: tag is the tail of two entries");

      // Clock gates against the write conditions
      assert ((allocated & ~waddr_enable) == '0)
        else $error("dmu_sb_bank: address of entry %0d written behind a closed gate",
                    lowest_entry(allocated & ~waddr_enable));
      assert ((waddr_enable & ~allocated) == '0)
        else $error("dmu_sb_bank: gate of address %0d open without a write",
                    lowest_entry(waddr_enable & ~allocated));
      assert (((allocated | linked) & ~tail_enable) == '0)
        else $error("dmu_sb_bank: tail of entry %0d written behind a closed gate",
                    lowest_entry((allocated | linked) & ~tail_enable));
      assert ((tail_enable & ~(allocated | linked)) == '0)
        else $error("dmu_sb_bank: gate of tail %0d open without a write",
                    lowest_entry(tail_enable & ~(allocated | linked)));
    end
  end

endmodule
