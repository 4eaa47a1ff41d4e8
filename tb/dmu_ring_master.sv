// Ring master and a second unit behind ring_out; repeats frames that come back without TAKEN.
module dmu_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);
  timeunit 1ns;
  timeprecision 1fs;
  import dmu_tb_pkg::*;

  int errors = 0;
  bit check_enable = 0;
  bit scramble = 0;                        // random bytes while every reset is held
  bit direct = 0;                          // the bench drives ring_in itself
  int repeats = 0;
  int frames_sent = 0;

  // FRAMES
  typedef struct {
    int id;
    logic [7:0] bytes [7];
    int gap;
  } frame_t;

  frame_t outgoing[$];
  logic [7:0] sent_hop [int];
  logic [7:0] sent_command [int];
  bit result_done [int];
  bit result_whole [int];
  bit result_taken [int];
  bit dut_taken [int];
  realtime take_time [int];                // command byte seen at ring_out
  realtime last_byte_at [int];             // edge that drives byte 6; the unit takes it on the next edge
  realtime taken_at [logic [7:0]];         // last burst frame taken, per address
  logic [31:0] result_data [int];
  int next_id = 0;

  // HISTORY OF DRIVEN BYTES, BY CYCLE
  localparam int DEPTH = 16;
  int cycle = 0;
  bit history_valid [DEPTH];
  logic [7:0] history_byte [DEPTH];
  int history_id [DEPTH];
  int history_index [DEPTH];
  bit history_blind [DEPTH];
  int blind_until = 0;
  bit waiting_idle = 1;                    // after a ring reset the unit ignores input until an idle byte

  // SECOND UNIT
  logic [7:0] chain_data;
  logic chain_valid;
  logic [31:0] unit2_regs [256];
  logic [31:0] unit2_result;
  bit unit2_result_valid;
  int unit2_index;
  logic [7:0] unit2_hop;
  logic [7:0] unit2_command;
  logic [7:0] unit2_addr;
  logic [31:0] unit2_data;
  bit unit2_taking;

  longint unsigned random_state = 64'h1F12_3BB5_159A_55E5;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%.1f ns ERROR ring: %s", $realtime, message);
  endfunction

  initial begin
    ring_in_data = 8'd0;
    ring_in_valid = 0;
    chain_data = 8'd0;
    chain_valid = 0;
    unit2_result = 32'd0;
    unit2_result_valid = 0;
    unit2_index = 0;
    unit2_hop = 8'd0;
    unit2_command = 8'd0;
    unit2_addr = 8'd0;
    unit2_data = 32'd0;
    unit2_taking = 0;
    current.id = -1;
    for (int i = 0; i < 256; i++)
      unit2_regs[i] = 32'd0;
    for (int i = 0; i < DEPTH; i++) begin
      history_valid[i] = 0;
      history_byte[i] = 8'd0;
      history_id[i] = -1;
      history_index[i] = 0;
      history_blind[i] = 1;
    end
  end

  // DRIVER AND CHECKS
  int byte_index = 7;
  int gap_left = 0;
  frame_t current;

  always @(posedge clk_ring) begin
    int slot;
    logic [7:0] driven;
    bit driven_valid;

    cycle++;
    if (rst_ring_n !== 1'b1) begin
      blind_until = cycle + 6;
      waiting_idle = 1;
    end

    check_dut_output();
    collect_result();

    // next byte
    driven = 8'd0;
    driven_valid = 0;
    if (scramble) begin
      driven = 8'(random32());
      driven_valid = random32() % 2 == 1;
    end else if (byte_index < 7) begin
      driven = current.bytes[byte_index];
      driven_valid = 1;
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (outgoing.size() > 0) begin
      current = outgoing.pop_front();
      byte_index = 0;
      driven = current.bytes[0];
      driven_valid = 1;
      frames_sent++;
    end
    slot = cycle % DEPTH;
    history_valid[slot] = driven_valid;
    history_byte[slot] = driven;
    history_id[slot] = driven_valid && !scramble ? current.id : -1;
    history_index[slot] = byte_index;
    history_blind[slot] = cycle < blind_until || waiting_idle || scramble;
    if (!driven_valid && !scramble && cycle >= blind_until)
      waiting_idle = 0;
    if (driven_valid && !scramble) begin
      if (byte_index == 6)
        last_byte_at[current.id] = $realtime;
      byte_index++;
      if (byte_index == 7)
        gap_left = current.gap;
    end
    if (!direct) begin
      ring_in_data <= driven;
      ring_in_valid <= driven_valid;
    end
  end

  // The unit's output now belongs to the byte driven two edges ago.
  function automatic void check_dut_output();
    int slot;
    int id;
    logic [7:0] sent;
    slot = (cycle - 2 + DEPTH) % DEPTH;
    if (!check_enable || history_blind[slot] || cycle < blind_until)
      return;
    if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
      fail("ring_out unknown");
      return;
    end
    if (ring_out_valid !== history_valid[slot]) begin
      fail($sformatf("ring_out_valid %b one clk_ring after ring_in_valid %b", ring_out_valid,
                     history_valid[slot]));
      return;
    end
    if (!ring_out_valid) begin
      if (ring_out_data !== 8'd0)
        fail($sformatf("idle ring_out byte %h", ring_out_data));
      return;
    end
    id = history_id[slot];
    sent = history_byte[slot];
    if (id < 0)
      return;
    case (history_index[slot])
      0:
        if (ring_out_data !== sent - 8'd1)
          fail($sformatf("frame %0d left with hop %0d after arriving with hop %0d", id, ring_out_data, sent));
      1: begin
        if (sent[7] && ring_out_data !== sent)
          fail($sformatf("frame %0d: command %h changed to %h although TAKEN was set", id, sent, ring_out_data));
        else if (ring_out_data[6:0] !== sent[6:0])
          fail($sformatf("frame %0d: command %h changed to %h", id, sent, ring_out_data));
        else if (ring_out_data[7] && !sent[7] && (sent_hop[id] != 8'd0 || sent[1:0] == RING_NOP))
          fail($sformatf("frame %0d with hop %0d command %h was taken by the unit", id, sent_hop[id], sent));
        dut_taken[id] = ring_out_data[7] && !sent[7];
        take_time[id] = $realtime;
      end
      2:
        if (ring_out_data !== sent)
          fail($sformatf("frame %0d: address byte %h changed to %h", id, sent, ring_out_data));
      default:
        if (!(sent_command[id][1:0] == RING_FETCH && dut_taken[id]) && ring_out_data !== sent)
          fail($sformatf("frame %0d: data byte %0d %h changed to %h", id, history_index[slot], sent,
                         ring_out_data));
    endcase
  endfunction

  // The chain's output belongs to the byte driven three edges ago.
  function automatic void collect_result();
    int slot;
    int id;
    int index;
    slot = (cycle - 3 + DEPTH) % DEPTH;
    id = history_id[slot];
    if (id < 0)
      return;
    index = history_index[slot];
    if (history_blind[slot] || chain_valid !== 1'b1 || cycle < blind_until)
      result_whole[id] = 0;
    case (index)
      1: begin
        result_taken[id] = chain_data[7];
        if (check_enable && chain_data[7] && sent_hop[id] == 8'd0 && !sent_command[id][7] && !dut_taken[id]
            && !history_blind[slot] && cycle >= blind_until)
          fail($sformatf("frame %0d for the unit was taken by the next unit on the ring", id));
      end
      3: result_data[id][31:24] = chain_data;
      4: result_data[id][23:16] = chain_data;
      5: result_data[id][15:8] = chain_data;
      6: begin
        result_data[id][7:0] = chain_data;
        result_done[id] = 1;
      end
      default: ;
    endcase
  endfunction

  // SECOND UNIT ON THE RING
  always @(posedge clk_ring) begin
    logic [7:0] out;
    if (ring_out_valid !== 1'b1) begin
      unit2_index = 0;
      chain_valid <= 0;
      chain_data <= 8'd0;
    end else begin
      out = ring_out_data;
      case (unit2_index)
        0: begin
          unit2_hop = ring_out_data;
          out = ring_out_data - 8'd1;
        end
        1: begin
          unit2_command = ring_out_data;
          unit2_taking = unit2_hop == 8'd0 && !ring_out_data[7] && ring_out_data[1:0] != RING_NOP
                         && (ring_out_data[1:0] != RING_FETCH || unit2_result_valid);
          if (unit2_taking)
            out[7] = 1'b1;
        end
        2: unit2_addr = ring_out_data;
        default: begin
          unit2_data = {unit2_data[23:0], ring_out_data};
          if (unit2_taking && unit2_command[1:0] == RING_FETCH)
            out = unit2_result[8 * (6 - unit2_index) +: 8];
        end
      endcase
      if (unit2_index == 6 && unit2_taking) begin
        case (unit2_command[1:0])
          RING_WRITE: unit2_regs[unit2_addr] = unit2_data;
          RING_READ: begin
            unit2_result = unit2_regs[unit2_addr];
            unit2_result_valid = 1;
          end
          RING_FETCH: unit2_result_valid = 0;
          default: ;
        endcase
      end
      unit2_index = unit2_index == 6 ? 0 : unit2_index + 1;
      chain_valid <= 1;
      chain_data <= out;
    end
  end

  // FRAME API
  function automatic int send_frame(input logic [7:0] hop, input logic [1:0] command, input logic [7:0] address,
                                    input logic [31:0] data, input int gap);
    frame_t f;
    f.id = next_id;
    next_id++;
    f.bytes[0] = hop;
    f.bytes[1] = {6'd0, command};
    f.bytes[2] = address;
    f.bytes[3] = data[31:24];
    f.bytes[4] = data[23:16];
    f.bytes[5] = data[15:8];
    f.bytes[6] = data[7:0];
    f.gap = gap;
    sent_hop[f.id] = hop;
    sent_command[f.id] = f.bytes[1];
    result_done[f.id] = 0;
    result_whole[f.id] = 1;
    result_taken[f.id] = 0;
    dut_taken[f.id] = 0;
    take_time[f.id] = -1.0;
    result_data[f.id] = 32'd0;
    outgoing.push_back(f);
    return f.id;
  endfunction

  task automatic wait_frame(input int id);
    while (!result_done[id])
      @(posedge clk_ring);
  endtask

  function automatic bit frame_taken(input int id);
    return result_done[id] && result_whole[id] && result_taken[id];
  endfunction

  // Writes one register of unit 0 (the design) or unit 1 (the next unit); returns the frames repeated.
  task automatic write_reg(input int unit, input logic [7:0] address, input logic [31:0] data);
    int id;
    forever begin
      id = send_frame(8'(unit), RING_WRITE, address, data, 1);
      wait_frame(id);
      if (frame_taken(id))
        break;
      repeats++;
    end
  endtask

  task automatic read_reg(input int unit, input logic [7:0] address, output logic [31:0] data);
    int id;
    int tries;
    forever begin
      id = send_frame(8'(unit), RING_READ, address, 32'd0, 1);
      wait_frame(id);
      if (!frame_taken(id)) begin
        repeats++;
        continue;
      end
      for (tries = 0; tries < 8; tries++) begin
        id = send_frame(8'(unit), RING_FETCH, 8'd0, 32'd0, 1);
        wait_frame(id);
        if (frame_taken(id))
          break;
        repeats++;
      end
      if (tries < 8)
        break;
    end
    data = result_data[id];
  endtask

  // Frames of a burst follow each other with no idle byte; any not taken are sent again.
  task automatic burst_write(input logic [7:0] addresses[$], input logic [31:0] values[$], input int gap);
    int ids[$];
    int index[$];
    int left[$];
    for (int i = 0; i < addresses.size(); i++)
      left.push_back(i);
    while (left.size() > 0) begin
      ids.delete();
      index = left;
      foreach (index[i])
        ids.push_back(send_frame(8'd0, RING_WRITE, addresses[index[i]], values[index[i]], gap));
      foreach (ids[i])
        wait_frame(ids[i]);
      left.delete();
      foreach (ids[i])
        if (!frame_taken(ids[i])) begin
          left.push_back(index[i]);
          repeats++;
        end else
          taken_at[addresses[index[i]]] = take_time[ids[i]];
    end
  endtask

  task automatic wait_idle();
    while (outgoing.size() > 0 || byte_index < 7 || gap_left > 0)
      @(posedge clk_ring);
    repeat (4) @(posedge clk_ring);
  endtask

endmodule
