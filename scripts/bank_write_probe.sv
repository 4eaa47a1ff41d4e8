// Counts clk_core cycles and entry writes of one register bank over a bench run.
module bank_write_probe #(
  parameter string BANK = "bank",
  parameter int    ENTRIES = 1
) (
  input logic       clk,
  input logic [7:0] writes   // entries written at this edge
);

  longint unsigned cycles = 0;
  longint unsigned written = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    written <= written + writes;
  end

  final begin
    $display("BANK_WRITES %m %s entries %0d cycles %0d writes %0d", BANK, ENTRIES, cycles, written);
  end

endmodule

// SUCCESSOR TABLE
bind dmu_successor bank_write_probe #(
  .BANK    ("successor_tag"),
  .ENTRIES (512)
) u_probe_successor_tag (
  .clk    (clk),
  .writes (8'(link_valid))
);

// SCOREBOARD ENTRIES
// An allocation writes one entry's address and tail. A hit moves the
// matching entry's tail only.
bind dmu_sb_bank bank_write_probe #(
  .BANK    ("entry_waddr"),
  .ENTRIES (SB_ENTRIES)
) u_probe_entry_waddr (
  .clk    (clk),
  .writes (8'(access_valid && !access_hit && (|first_free)))
);

bind dmu_sb_bank bank_write_probe #(
  .BANK    ("entry_tail"),
  .ENTRIES (SB_ENTRIES)
) u_probe_entry_tail (
  .clk    (clk),
  .writes (8'(access_valid && (access_hit || (|first_free))))
);

// QUEUES
bind dmu_fifo bank_write_probe #(
  .BANK    ("slots"),
  .ENTRIES (DEPTH)
) u_probe_slots (
  .clk    (clk),
  .writes (8'(push))
);

bind dmu_tx_link bank_write_probe #(
  .BANK    ("queue"),
  .ENTRIES (TX_QUEUE_DEPTH)
) u_probe_queue (
  .clk    (clk),
  .writes (8'(push))
);

bind dmu_rx_link bank_write_probe #(
  .BANK    ("output_queue"),
  .ENTRIES (OUTPUT_DEPTH)
) u_probe_output_queue (
  .clk    (clk),
  .writes (8'(output_push))
);

bind dmu_rx_link bank_write_probe #(
  .BANK    ("capture_flit"),
  .ENTRIES (1)
) u_probe_capture_flit (
  .clk    (clk),
  .writes (8'(macro_valid))
);

bind dmu_rsp_port bank_write_probe #(
  .BANK    ("entries_q"),
  .ENTRIES (RSP_FIFO_DEPTH)
) u_probe_entries_q (
  .clk    (clk_core),
  .writes (8'(push))
);

// ROB STATE
// check_payload loads at every edge in the RTL. The count is of the edges
// that carry a response, which is the enable a clock gate would use.
bind dmu_rob bank_write_probe #(
  .BANK    ("status"),
  .ENTRIES (512)
) u_probe_status (
  .clk    (clk),
  .writes (8'(answer_valid) + 8'(fail_valid))
);

bind dmu_rob bank_write_probe #(
  .BANK    ("check_payload"),
  .ENTRIES (1)
) u_probe_check_payload (
  .clk    (clk),
  .writes (8'(|rsp_valid))
);
