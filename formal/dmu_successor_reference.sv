// Successor unit written without clock gates, for the gate equivalence proof.
module dmu_successor
  import dmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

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

  always_ff @(posedge clk) begin
    if (link_valid) begin
      successor_tag[link_pred] <= link_tag;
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

  always_ff @(posedge clk) begin
    if (send_valid) begin
      read_tag <= send_tag;
      read_gen <= send_gen;
    end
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

  always_ff @(posedge clk) begin
    if (slot_push) begin
      slot_entry_link[write_slot] <= word_a.link;
      slot_entry[write_slot].write <= word_a.op == OP_WRITE;
      slot_entry[write_slot].tag <= read_tag;
      slot_entry[write_slot].gen <= read_gen;
      slot_entry[write_slot].chip <= word_a.chip;
      slot_entry[write_slot].be <= word_a.be;
      slot_entry[write_slot].waddr <= word_a.waddr;
      slot_entry[write_slot].data <= send_word_b;
    end
  end

endmodule
