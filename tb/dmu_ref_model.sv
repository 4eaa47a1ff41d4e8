// Reference model of the unit: predicts responses, advances, flits and remote memory.
module dmu_ref_model;
  timeunit 1ns;
  timeprecision 1fs;
  import dmu_tb_pkg::*;

  int errors = 0;
  real period = 1.0;                       // clk_core period in ns

  // ACCESSES
  access_t acc[$];
  int expected_responses[$];
  int epoch = 0;
  int tag_count = 0;
  int owner [int];                         // by sequence number {gen, tag}
  int last_by_key [logic [42:0]];
  int last_by_word [logic [36:0]];
  int word_prev [int];                     // earlier access to the same addr[39:3], whatever its chip
  int retire_from = 0;                     // first access of the epoch not yet retired
  int unsent = 0;                          // accepted, not failed, not yet fully sent
  realtime last_disturb = -1.0e9;
  bit reset_window = 0;

  // DESIGN CYCLE
  typedef struct {
    logic [7:0] cycle;
    int first;
    int last;
    realtime close_time;
  } advance_t;

  advance_t expected_advances[$];
  logic [7:0] current_cycle = 8'd0;
  int cycle_first = 0;
  bit closing = 0;

  // MEMORY AS THE REMOTE WILL HOLD IT
  logic [63:0] mem [logic [42:0]];

  // REGISTERS
  logic [31:0] regs [256];
  int count_crc = 0;
  int count_drop = 0;
  int count_resend = 0;
  int count_close_drop = 0;

  // LATENCY FIGURES
  int header_checked = 0;
  int header_worst = 0;
  int advance_checked = 0;
  real advance_worst = 0.0;
  int tie_checked = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%.1f ns ERROR model: %s", $realtime, message);
  endfunction

  function automatic void reset_registers();
    for (int i = 0; i < 256; i++)
      regs[i] = 32'd0;
    regs[REG_TIMEOUT] = TIMEOUT_RESET;
    count_crc = 0;
    count_drop = 0;
    count_resend = 0;
    count_close_drop = 0;
  endfunction

  initial begin
    reset_registers();
  end

  // REGISTER MIRROR
  function automatic bit writable(input logic [7:0] address);
    if (address < 8'h80)
      return address[2:0] <= 3'd4;
    return address == REG_TIMEOUT;
  endfunction

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address < 8'h80) begin
      case (address[2:0])
        3'd0, 3'd2: return 32'hFFFF_FFFF;
        3'd1, 3'd3: return 32'h0000_00FF;
        3'd4: return 32'h0000_3F07;
        default: return 32'd0;
      endcase
    end
    if (address == REG_TIMEOUT)
      return 32'h000F_FFFF;
    return 32'd0;
  endfunction

  function automatic void write_register(input logic [7:0] address, input logic [31:0] data);
    if (writable(address))
      regs[address] = data & register_mask(address);
    case (address)
      REG_STAT_CRC_ERR: count_crc = 0;
      REG_STAT_DROP: count_drop = 0;
      REG_STAT_RESEND: count_resend = 0;
      REG_STAT_CLOSE_DROP: count_close_drop = 0;
      default: ;
    endcase
  endfunction

  function automatic int saturate(input int count);
    return count > 65535 ? 65535 : count;
  endfunction

  // Value a read must return now; exact is clear for fields the bench cannot predict.
  function automatic logic [31:0] read_value(input logic [7:0] address, input int in_flight);
    case (address)
      REG_CYCLE: return {6'd0, 10'(in_flight), 8'd0, current_cycle};
      REG_STAT_CRC_ERR: return 32'(saturate(count_crc));
      REG_STAT_DROP: return 32'(saturate(count_drop));
      REG_STAT_RESEND: return 32'(saturate(count_resend));
      REG_STAT_OVERFLOW: return 32'd0;
      REG_STAT_CLOSE_DROP: return 32'(saturate(count_close_drop));
      REG_REVISION: return {24'd0, REVISION_MAJOR, REVISION_MINOR};
      default: return regs[address];
    endcase
  endfunction

  function automatic int timeout_cycles();
    int value;
    value = int'(regs[REG_TIMEOUT][19:0]);
    return value < TIMEOUT_MIN ? TIMEOUT_MIN : value;
  endfunction

  // ROUTE LOOKUP
  function automatic bit route(input logic [39:0] addr, output logic [5:0] chip, output logic [1:0] links);
    logic [39:0] base;
    logic [39:0] limit;
    logic [31:0] control;
    chip = 6'd0;
    links = 2'd0;
    for (int i = 0; i < 16; i++) begin
      base = {regs[8*i + 1][7:0], regs[8*i]};
      limit = {regs[8*i + 3][7:0], regs[8*i + 2]};
      control = regs[8*i + 4];
      if (control[0] && addr >= base && addr <= limit) begin
        chip = control[13:8];
        links = control[2:1];
        return links != 2'd0;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] mem_read(input logic [42:0] key);
    return mem.exists(key) ? mem[key] : memory_init(key);
  endfunction

  // ACCEPTANCE
  function automatic int accept(input logic [127:0] request, input realtime now);
    access_t a;
    int s;
    bit hit;
    logic [63:0] old;
    logic [63:0] merged;

    s = acc.size();
    a.epoch = epoch;
    a.op = request[127:126];
    a.requester = request[125:120];
    a.cycle = request[119:112];
    a.be = request[111:104];
    a.addr = request[103:64];
    a.data = request[63:0];
    a.accept_time = now;
    a.sends = 0;
    a.link = -1;
    a.last_send = -1.0;
    a.answered = -1.0;
    a.maybe_answered = -1.0;
    a.faults = 0;
    a.retired = 0;
    a.prev = -1;
    a.quiet = 0;
    a.rsp_data = 64'd0;
    if (closing)
      fail($sformatf("%s accepted between a CLOSE and its advance", op_name(a.op)));

    hit = route(a.addr, a.chip, a.links);
    if (a.op == OP_RESERVED)
      a.status = STATUS_NO_ROUTE;
    else if (a.cycle != current_cycle)
      a.status = STATUS_STALE_CYCLE;
    else if (!hit)
      a.status = STATUS_NO_ROUTE;
    else if (dmu_tb.remote.chip_error[a.chip])
      a.status = STATUS_REMOTE_ERROR;
    else
      a.status = STATUS_OK;
    a.failed = a.status == STATUS_NO_ROUTE || a.status == STATUS_STALE_CYCLE;
    a.responds = a.op != OP_WRITE || a.status != STATUS_OK;
    a.key = {a.chip, a.addr[39:3]};

    a.tag = 9'(tag_count % 512);
    a.gen = 8'((tag_count / 512) % 256);
    owner[tag_count % 131072] = s;
    tag_count++;

    if (!a.failed) begin
      if (last_by_key.exists(a.key))
        a.prev = last_by_key[a.key];
      last_by_key[a.key] = s;
      if (last_by_word.exists(a.addr[39:3]))
        word_prev[s] = last_by_word[a.addr[39:3]];
      last_by_word[a.addr[39:3]] = s;
      old = mem_read(a.key);
      if (a.status == STATUS_REMOTE_ERROR)
        a.rsp_data = a.op == OP_READ ? error_data(a.key) : 64'd0;
      else if (a.op == OP_READ)
        a.rsp_data = old;
      else begin
        for (int b = 0; b < 8; b++)
          merged[8*b +: 8] = a.be[b] ? a.data[8*b +: 8] : old[8*b +: 8];
        mem[a.key] = merged;
      end
      a.quiet = unsent == 0 && now - last_disturb > (timeout_cycles() + 1200) * period;
      if (a.prev >= 0)
        a.quiet = a.quiet && acc[a.prev].answered >= 0.0 && now - acc[a.prev].answered > 60 * period;
      unsent++;
    end

    acc.push_back(a);
    if (a.responds)
      expected_responses.push_back(s);
    return s;
  endfunction

  function automatic void close(input logic [7:0] cycle, input realtime now);
    advance_t e;
    if (closing)
      fail("CLOSE accepted between a CLOSE and its advance");
    if (cycle != current_cycle) begin
      count_close_drop++;
      return;
    end
    e.cycle = cycle;
    e.first = cycle_first;
    e.last = acc.size() - 1;
    e.close_time = now;
    expected_advances.push_back(e);
    closing = 1;
  endfunction

  // LOCAL PORT OUTPUTS
  function automatic void check_advance(input logic [7:0] cycle, input realtime now);
    advance_t e;
    realtime latest;
    realtime raised;
    realtime limit;
    if (expected_advances.size() == 0) begin
      fail($sformatf("advance of cycle %0d without an accepted CLOSE", cycle));
      return;
    end
    e = expected_advances.pop_front();
    if (cycle != e.cycle)
      fail($sformatf("advance names cycle %0d, expected %0d", cycle, e.cycle));
    latest = -1.0;
    for (int s = e.first; s <= e.last; s++) begin
      if (acc[s].epoch != epoch || acc[s].failed)
        continue;
      if (acc[s].answered < 0.0 && acc[s].maybe_answered < 0.0)
        fail($sformatf("advance of cycle %0d before the response of tag %0d arrived", cycle, acc[s].tag));
      if (acc[s].answered > latest)
        latest = acc[s].answered;
    end

    // Counted to the clk_half edge that raised lp_adv_valid, from the CLOSE's acceptance
    // or from the capture of the last response word, whichever bound is later.
    raised = now - 2.0 * period;
    limit = e.close_time + CLOSE_ADVANCE_MAX * period;
    if (latest >= 0.0 && latest + (RECEIVE_LATENCY_MAX + ADVANCE_LATENCY_MAX) * period > limit)
      limit = latest + (RECEIVE_LATENCY_MAX + ADVANCE_LATENCY_MAX) * period;
    if (latest >= 0.0 && e.close_time < latest && (raised - latest) / period > advance_worst)
      advance_worst = (raised - latest) / period;
    advance_checked++;
    if (raised > limit + 0.001)
      fail($sformatf("advance of cycle %0d came %.2f clk_core cycles after the CLOSE and %.2f after the last response word",
                     cycle, (raised - e.close_time) / period, latest >= 0.0 ? (raised - latest) / period : -1.0));

    current_cycle = current_cycle + 8'd1;
    closing = 0;
    cycle_first = acc.size();
  endfunction

  function automatic void check_response(input logic [63:0] data, input logic [5:0] requester,
                                         input logic [1:0] status);
    int s;
    if (expected_responses.size() == 0) begin
      fail($sformatf("response without a pending access (status %0d data %h)", status, data));
      return;
    end
    s = expected_responses.pop_front();
    acc[s].retired = 1;
    if (status !== acc[s].status || requester !== acc[s].requester || data !== acc[s].rsp_data)
      fail($sformatf("response for %s tag %0d addr %h: got status %0d requester %0d data %h, expected %0d %0d %h",
                     op_name(acc[s].op), acc[s].tag, acc[s].addr, status, requester, data,
                     acc[s].status, acc[s].requester, acc[s].rsp_data));
    if (!acc[s].failed && acc[s].answered < 0.0 && acc[s].maybe_answered < 0.0)
      fail($sformatf("response for tag %0d before the remote answered it", acc[s].tag));
  endfunction

  // FLITS SEEN BY THE REMOTE
  function automatic int find(input logic [8:0] tag, input logic [7:0] gen);
    int s;
    if (!owner.exists({gen, tag}))
      return -1;
    s = owner[{gen, tag}];
    if (acc[s].epoch != epoch)
      return -1;
    return s;
  endfunction

  function automatic int observe_request(input int link, input logic [3:0] kind, input logic [8:0] tag,
                                         input logic [7:0] gen, input logic [5:0] chip, input logic [7:0] be,
                                         input logic [36:0] waddr, input logic [63:0] data,
                                         input realtime header_time);
    int s;
    int p;
    int latency;
    real spacing;
    access_t a;

    s = find(tag, gen);
    if (s < 0) begin
      if (!reset_window) begin
        fail($sformatf("link %0d carries tag %0d gen %0d that no accepted access holds", link, tag, gen));
      end
      return -1;
    end
    a = acc[s];
    if (a.failed)
      fail($sformatf("failed access tag %0d (status %0d) was sent", tag, a.status));
    if ((kind == FLIT_READ) != (a.op == OP_READ))
      fail($sformatf("tag %0d sent as flit type %0d for a %s", tag, kind, op_name(a.op)));
    if (chip !== a.chip || be !== a.be || waddr !== a.addr[39:3])
      fail($sformatf("tag %0d header chip %0d be %h waddr %h, expected %0d %h %h",
                     tag, chip, be, waddr, a.chip, a.be, a.addr[39:3]));
    if (a.op == OP_WRITE && data !== a.data)
      fail($sformatf("tag %0d write data %h, expected %h", tag, data, a.data));
    if (!a.links[link])
      fail($sformatf("tag %0d sent on link %0d, route names links %b", tag, link, a.links));

    // The scoreboard matches on addr[39:3] alone, so a route change between two
    // accesses to one word does not release the second early.
    if (word_prev.exists(s)) begin
      p = word_prev[s];
      if (acc[p].answered < 0.0 && acc[p].maybe_answered < 0.0)
        fail($sformatf("tag %0d sent while tag %0d to the same address is still on the wire", tag, acc[p].tag));
    end

    if (a.sends == 0) begin
      a.link = link;
      unsent--;
      if (a.quiet && a.links == 2'b11) begin
        tie_checked++;
        if (link != 0)
          fail($sformatf("tag %0d left on link %0d with both links idle, a tie takes link 0", tag, link));
      end
      if (a.quiet) begin
        latency = $rtoi((header_time - a.accept_time) / period + 0.5) - 1;
        header_checked++;
        if (latency > header_worst)
          header_worst = latency;
        if (latency > HEADER_LATENCY_MAX)
          fail($sformatf("tag %0d: last header word at the pins %0d clk_core cycles after acceptance, limit %0d",
                         tag, latency, HEADER_LATENCY_MAX));
      end
    end else begin
      count_resend++;
      if (link != a.link)
        fail($sformatf("tag %0d re-sent on link %0d, first sent on link %0d", tag, link, a.link));
      spacing = (header_time - a.last_send) / period;
      if (spacing < timeout_cycles() - 24)
        fail($sformatf("tag %0d re-sent %.1f clk_core cycles after its last send, timeout %0d",
                       tag, spacing, timeout_cycles()));
      if (a.answered >= 0.0 && header_time > a.answered + 48 * period)
        fail($sformatf("tag %0d re-sent after its response arrived", tag));
      if (a.sends > a.faults)
        fail($sformatf("tag %0d sent %0d times with %0d lost flits", tag, a.sends + 1, a.faults));
    end
    a.sends++;
    a.last_send = header_time;
    acc[s] = a;
    if (dmu_tb.turn_check)
      dmu_tb.link_turn(link, s, a.sends > 1 || a.prev >= 0, header_time);
    return s;
  endfunction

  // A send or response of this access was lost on purpose, so one more send is allowed.
  function automatic void note_fault(input int s, input realtime now);
    last_disturb = now;
    if (s >= 0 && s < acc.size())
      acc[s].faults++;
  endfunction

  // A response flit has left the remote; certain is clear when a reset may have eaten it.
  function automatic void note_delivery(input int s, input bit good, input bit certain, input realtime captured);
    if (!certain) begin
      last_disturb = captured;
      if (good && s >= 0 && s < acc.size() && acc[s].answered < 0.0 && acc[s].maybe_answered < 0.0) begin
        acc[s].maybe_answered = captured;
        acc[s].faults++;
      end
      return;
    end
    if (!good) begin
      count_crc++;
      return;
    end
    if (s < 0 || s >= acc.size() || acc[s].epoch != epoch || acc[s].answered >= 0.0) begin
      count_drop++;
      return;
    end
    acc[s].answered = captured;
  endfunction

  // An answer taken as delivered may have been lost to a link reset after all.
  function automatic void note_lost(input int s, input realtime captured);
    last_disturb = captured;
    if (s < 0 || s >= acc.size() || acc[s].epoch != epoch || acc[s].answered != captured)
      return;
    acc[s].answered = -1.0;
    acc[s].maybe_answered = captured;
    acc[s].faults++;
  endfunction

  function automatic void note_drop(input realtime now);
    count_drop++;
    last_disturb = now;
  endfunction

  // RESETS
  function automatic void core_reset(input realtime now);
    epoch++;
    tag_count = 0;
    owner.delete();
    last_by_key.delete();
    last_by_word.delete();
    word_prev.delete();
    retire_from = acc.size();
    expected_responses.delete();
    expected_advances.delete();
    current_cycle = 8'd0;
    cycle_first = acc.size();
    closing = 0;
    unsent = 0;
    reset_registers();
  endfunction

  // CYCLE counts each tagged access from the oldest one not yet retired. A successful
  // WRITE retires silently once it is answered and all accesses before it have retired.
  function automatic int in_flight();
    while (retire_from < acc.size()
           && (acc[retire_from].retired || (!acc[retire_from].responds && acc[retire_from].answered >= 0.0))) begin
      acc[retire_from].retired = 1;
      retire_from++;
    end
    return acc.size() - retire_from;
  endfunction

  // FINAL CHECKS
  function automatic void final_check();
    int unsent_count;
    $display("link choice checked on %0d accesses to idle two-link routes", tie_checked);
    if (expected_responses.size() != 0)
      fail($sformatf("%0d responses never returned, first tag %0d", expected_responses.size(),
                     acc[expected_responses[0]].tag));
    if (expected_advances.size() != 0)
      fail($sformatf("%0d advances never came", expected_advances.size()));
    unsent_count = 0;
    foreach (acc[s]) begin
      if (acc[s].epoch != epoch || acc[s].failed)
        continue;
      if (acc[s].sends == 0) begin
        unsent_count++;
        if (unsent_count <= 5)
          fail($sformatf("%s tag %0d addr %h was never sent", op_name(acc[s].op), acc[s].tag, acc[s].addr));
      end
    end
  endfunction

endmodule
