// Successor table, pending-send bits and the send arbiter into the OST.
module dmu_successor
  import dmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // SUCCESSOR WRITE FROM THE SCOREBOARD
  input  logic                          link_valid,
  input  logic [TAG_BITS-1:0]           link_pred,
  input  logic [TAG_BITS-1:0]           link_tag,

  // FREE OR RELEASE FROM THE SCOREBOARD
  input  logic                          release_valid,
  input  logic [TAG_BITS-1:0]           release_tag,
  input  logic [SB_BANKS-1:0]           release_freed,

  // TIMEOUT
  input  logic                          resend_valid,
  input  logic [TAG_BITS-1:0]           resend_tag,

  // ANSWERED TAG AND TAG STATE
  input  logic                          answer_valid,
  input  logic [TAG_BITS-1:0]           answer_tag,
  input  logic [TAGS-1:0]               done,
  input  logic [TAG_BITS+GEN_BITS-1:0]  retire_sequence,
  output logic [TAGS-1:0]               pending,

  // OST READ
  input  logic [3:0]                    bank_busy,
  output logic                          send_valid,
  output logic [TAG_BITS-1:0]           send_tag,
  input  logic [63:0]                   send_word_a,
  input  logic [63:0]                   send_word_b,

  // SEND SLOT
  output logic                          slot_valid,
  output logic                          slot_link,
  output flit_desc_t                    slot_desc,
  input  logic                          slot_taken,
  output logic                          sent_valid,
  output logic [TAG_BITS-1:0]           sent_tag
);

  localparam int GROUP_SIZE = TAGS / 4;
  localparam int INDEX_BITS = TAG_BITS - 2;
  localparam int GATE_TAGS = 64;
  localparam int GATES = TAGS / GATE_TAGS;
  localparam int GATE_BITS = TAG_BITS - $clog2(GATE_TAGS);

  // Lowest set bit of one candidate group's pending bits, in two levels of eight
  // and sixteen so that the search stays shallow.
  function automatic logic [INDEX_BITS:0] first_pending(input logic [GROUP_SIZE-1:0] bits);
    logic [15:0] block_any;
    logic [2:0]  block_index [16];
    logic [3:0]  block;
    block = '0;
    for (int blk = 0; blk < 16; blk++) begin
      block_any[blk] = |bits[8*blk +: 8];
      block_index[blk] = '0;
      for (int bit_number = 7; bit_number >= 0; bit_number--) begin
        if (bits[8*blk + bit_number]) begin
          block_index[blk] = bit_number[2:0];
        end
      end
    end
    for (int blk = 15; blk >= 0; blk--) begin
      if (block_any[blk]) begin
        block = blk[3:0];
      end
    end
    return {|block_any, block, block_index[block]};
  endfunction

  // SUCCESSOR TABLE
  logic [TAGS-1:0]     successor_valid;
  logic [TAG_BITS-1:0] successor_tag [TAGS];
  logic [GATES-1:0]    successor_enable;
  logic                release_now;
  logic [TAG_BITS-1:0] released_tag;

  assign release_now = release_valid && !(|release_freed);
  assign released_tag = successor_tag[release_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      successor_valid <= '0;
    end else begin
      if (link_valid) begin
        successor_valid[link_pred] <= 1'b1;
      end
      if (release_now) begin
        successor_valid[release_tag] <= 1'b0;
      end
    end
  end

  // Sixty-four entries share a gate and keep their own write selects behind
  // it. A gate per entry doubled the bench's run time in the two-state
  // simulator, and with a gate per eight entries the scattered gated clock
  // nets left the layout's channels beside the reorder buffer unroutable.
  // The table is written in so few cycles that the larger groups save as
  // much.
  for (genvar group = 0; group < GATES; group++) begin : g_group
    logic group_clk;

    assign successor_enable[group] = link_valid && link_pred[TAG_BITS-1 -: GATE_BITS] == GATE_BITS'(group);

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (successor_enable[group]),
      .test_enable (test_enable),
      .gclk        (group_clk)
    );

    for (genvar slot = 0; slot < GATE_TAGS; slot++) begin : g_entry
      localparam int ENTRY = GATE_TAGS * group + slot;

      logic [TAG_BITS-1:0] tag_q;

      always_ff @(posedge group_clk) begin
        if (link_valid && link_pred == TAG_BITS'(ENTRY)) begin
          tag_q <= link_tag;
        end
      end

      assign successor_tag[ENTRY] = tag_q;
    end
  end

  // CANDIDATES PER GROUP
  logic [GROUP_SIZE-1:0] group_bits [4];
  logic [INDEX_BITS:0]   group_first [4];
  logic [3:0]            candidate_valid;
  logic [INDEX_BITS-1:0] candidate_index [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int index = 0; index < GROUP_SIZE; index++) begin
        group_bits[group][index] = pending[4*index + group];
      end
      group_first[group] = first_pending(group_bits[group]);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      if (rst) begin
        candidate_valid[group] <= 1'b0;
      end else begin
        candidate_valid[group] <= group_first[group][INDEX_BITS];
      end
      candidate_index[group] <= group_first[group][INDEX_BITS-1:0];
    end
  end

  // SEND ARBITER
  // A send is granted while the send slots have room for it and for the send
  // in the read stage, so a read never waits for a slot. A candidate is one
  // cycle behind the pending bits, so the group granted in the last cycle sits
  // out one cycle to keep its tag from being chosen twice.
  localparam int SLOTS = 3;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic                read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic [SLOT_BITS:0]  slot_count;
  logic                slot_room;
  logic [3:0]          group_ready;
  logic [1:0]          rotate;
  logic                grant_found;
  logic [1:0]          grant_group;

  assign slot_room = slot_count + (SLOT_BITS+1)'(read_valid) < (SLOT_BITS+1)'(SLOTS);

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_ready[group] = candidate_valid[group] && !bank_busy[group]
                        && !(read_valid && read_tag[1:0] == 2'(group));
    end
    grant_found = 1'b0;
    grant_group = '0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] group;
      group = rotate + step[1:0];
      if (!grant_found && group_ready[group]) begin
        grant_found = 1'b1;
        grant_group = group;
      end
    end
  end

  assign send_valid = slot_room && grant_found;
  assign send_tag = {candidate_index[grant_group], grant_group};

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= '0;
    end else if (send_valid) begin
      rotate <= grant_group + 2'd1;
    end
  end

  // PENDING BITS
  // An answer clears the bit last, so a timeout in the same cycle cannot
  // re-send an answered access.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      if (release_now) begin
        pending[released_tag] <= 1'b1;
      end
      if (resend_valid) begin
        pending[resend_tag] <= 1'b1;
      end
      if (send_valid) begin
        pending[send_tag] <= 1'b0;
      end
      if (answer_valid) begin
        pending[answer_tag] <= 1'b0;
      end
    end
  end

  // READ STAGE
  logic [GEN_BITS-1:0] read_gen;
  logic [GEN_BITS-1:0] send_gen;
  logic                read_discard;
  ost_word_a_t         word_a;

  assign send_gen = send_tag >= retire_sequence[TAG_BITS-1:0]
                  ? retire_sequence[TAG_BITS+GEN_BITS-1:TAG_BITS]
                  : retire_sequence[TAG_BITS+GEN_BITS-1:TAG_BITS] + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= send_valid;
    end
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = send_valid;

  dmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= send_tag;
    read_gen <= send_gen;
  end

  assign word_a = send_word_a;
  assign read_discard = done[read_tag] || (answer_valid && answer_tag == read_tag);
  assign sent_valid = read_valid && !read_discard;
  assign sent_tag = read_tag;

  // SEND SLOTS
  // Three slots in a ring. A slot is used from the read that fills it until
  // the link takes it, and live until an answer to its tag arrives, so that
  // an answered access is dropped at the head and never sent again.
  logic [SLOTS-1:0]     slot_used;
  logic [SLOTS-1:0]     slot_live;
  logic [SLOTS-1:0]     slot_answered;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 slot_push;
  logic                 slot_pop;
  logic [SLOTS-1:0]     slot_entry_link;
  flit_desc_t           slot_entry [SLOTS];

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  assign slot_push = sent_valid;
  assign slot_pop = slot_used[head_slot] && (slot_taken || !slot_live[head_slot]);
  assign slot_valid = slot_used[head_slot] && slot_live[head_slot];
  assign slot_link = slot_entry_link[head_slot];
  assign slot_desc = slot_entry[head_slot];

  always_comb begin
    slot_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_answered[slot] = answer_valid && answer_tag == slot_entry[slot].tag;
      slot_count = slot_count + (SLOT_BITS+1)'(slot_used[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      slot_live <= '0;
      write_slot <= '0;
      head_slot <= '0;
    end else begin
      slot_live <= slot_live & ~slot_answered;
      if (slot_pop) begin
        slot_used[head_slot] <= 1'b0;
        head_slot <= next_slot(head_slot);
      end
      if (slot_push) begin
        slot_used[write_slot] <= 1'b1;
        slot_live[write_slot] <= 1'b1;
        write_slot <= next_slot(write_slot);
      end
    end
  end

  // The slot at the write pointer is loaded after every OST read, a
  // discarded one included, because the discard comes through the done-bit
  // lookup and is too late for the gate's earlier clock. A slot is read only
  // while it is used.
  logic [SLOTS-1:0] slot_enable;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    assign slot_enable[slot] = read_valid && write_slot == SLOT_BITS'(slot);

    dmu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    flit_desc_t entry_q;
    logic       link_q;

    always_ff @(posedge slot_clk) begin
      link_q <= word_a.link;
      entry_q.write <= word_a.op == OP_WRITE;
      entry_q.tag <= read_tag;
      entry_q.gen <= read_gen;
      entry_q.chip <= word_a.chip;
      entry_q.be <= word_a.be;
      entry_q.waddr <= word_a.waddr;
      entry_q.data <= send_word_b;
    end

    assign slot_entry[slot] = entry_q;
    assign slot_entry_link[slot] = link_q;
  end

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state. A bit starts at 0 in
  // simulation, and synthesis removes the flag because only the checks read
  // it.
  bit               reset_seen;
  logic [GATES-1:0] successor_written;

  function automatic int lowest_group(input logic [GATES-1:0] bits);
    for (int group = GATES - 1; group >= 0; group--) begin
      if (bits[group]) begin
        lowest_group = group;
      end
    end
  endfunction

  assign successor_written = link_valid ? GATES'(1) << link_pred[TAG_BITS-1 -: GATE_BITS] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
    if (reset_seen && !rst && !test_enable) begin
      assert (!release_now || successor_valid[release_tag])
        else $error("dmu_successor: release of tag %0d finds no successor", release_tag);
      assert (!(link_valid && successor_valid[link_pred]))
        else $error("dmu_successor: second successor for tag %0d", link_pred);
      assert (!(slot_push && slot_used[write_slot]))
        else $error("dmu_successor: send slot %0d overwritten", write_slot);
      assert (!(send_valid && send_tag == read_tag && read_valid))
        else $error("dmu_successor: tag %0d granted twice in a row", send_tag);

      // Clock gates against the write conditions
      assert ((successor_written & ~successor_enable) == '0)
        else $error("dmu_successor: entry %0d written behind a closed gate", link_pred);
      assert ((successor_enable & ~successor_written) == '0)
        else $error("dmu_successor: gate of group %0d open without a write",
                    lowest_group(successor_enable & ~successor_written));
      assert (!send_valid || read_enable)
        else $error("dmu_successor: read stage written behind a closed gate");
      assert (!read_enable || send_valid)
        else $error("dmu_successor: gate of the read stage open without a write");
      assert (!slot_push || slot_enable[write_slot])
        else $error("dmu_successor: send slot %0d written behind a closed gate", write_slot);
      assert (!(|slot_enable) || read_valid)
        else $error("dmu_successor: gate of a send slot open without a read");
    end
  end

endmodule
