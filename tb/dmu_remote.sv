// Remote chips at the far end of both links: decode requests, run them against memory, answer.
module dmu_remote (
  input  logic        clk_core,
  input  logic        clk_rx0,
  input  logic        clk_rx1,
  input  logic [63:0] tx0_data,
  input  logic        tx0_valid,
  input  logic        tx0_sof,
  input  logic [63:0] tx1_data,
  input  logic        tx1_valid,
  input  logic        tx1_sof,
  output logic [63:0] rx0_data,
  output logic        rx0_valid,
  output logic        rx0_sof,
  output logic [63:0] rx1_data,
  output logic        rx1_valid,
  output logic        rx1_sof
);
  timeunit 1ns;
  timeprecision 1fs;
  import dmu_tb_pkg::*;

  int errors = 0;

  // SETTINGS
  bit check_tx = 0;                        // judge the TX pins
  bit ignore_tx = 0;                       // TX pins not read, as by a PHY whose link is down
  real delay_min = 40.0;                   // request to response, ns
  real delay_max = 40.0;
  real chip_delay [64];                    // per-chip override when positive
  bit chip_error [64];                     // chip answers every access with its error flag
  int answer_link = 0;                     // 0 same link, 1 other link, 2 random
  int rx_gap_permille = 0;                 // idle words inside and between response flits
  bit hold = 0;                            // park responses until release_held
  bit scramble = 0;                        // random words on both links
  // Set in the declarations, not in an initial block, so that the bench's own settings
  // at time 0 win whatever order the simulator starts the initial blocks in.
  bit link_down [2] = '{0, 0};             // responses leaving now may be lost to a reset
  real rx_period [2] = '{1.0, 1.0};

  // ONE-SHOT FAULTS
  int drop_request_next = 0;
  int drop_response_next = 0;
  int corrupt_response_next = 0;
  int duplicate_response_next = 0;
  int late_response_next = 0;
  int keep_duplicate_next = 0;             // copy of the next response kept for send_kept
  logic [3:0] fault_kind = 4'd0;           // faults hit only this request type when non-zero
  int fault_link = -1;                     // and only this link when not negative
  real late_ns = 2700.0;
  real duplicate_ns = 300.0;

  // ONE ANSWER AT A SET TIME
  int timed_seq = -1;                      // the first answer to this access waits for send_timed
  bit timed_held = 0;
  bit timed_queued = 0;
  realtime quiet_from [2] = '{-1.0e9, -1.0e9};   // no other flit starts on the link in this window
  realtime quiet_to [2] = '{-1.0e9, -1.0e9};

  // RECENT DELIVERIES, WHICH A LINK RESET CAN STILL LOSE
  typedef struct {
    int seq;
    realtime captured;
  } delivery_t;

  delivery_t recent [2][$];

  // COUNTS
  int requests = 0;
  int responses = 0;
  int injected = 0;
  realtime longest_answer = 0.0;           // header's last word sampled to response's last word captured

  // MEMORY
  logic [63:0] mem [logic [42:0]];

  // PENDING WORK
  typedef struct {
    realtime execute_at;
    realtime answer_at;
    int seq;
    int link;
    realtime asked;                        // last word of the request's header sampled
    logic [3:0] kind;
    logic [8:0] tag;
    logic [7:0] gen;
    logic [42:0] key;
    logic [7:0] be;
    logic [63:0] data;
  } work_t;

  typedef struct {
    realtime ready;
    logic [127:0] flit;
    int seq;
    int link;
    bit good;
    bit cut;                               // word 1 waits for finish_cut
    realtime asked;                        // header of the answered send, or -1
  } response_t;

  work_t pending[$];
  response_t kept;
  bit kept_valid = 0;
  response_t timed;
  response_t outbox0[$];
  response_t outbox1[$];
  response_t parked[$];

  // TX DECODE STATE
  bit open [2];
  logic [63:0] first_word [2];
  bit header_waiting [2];
  logic [95:0] header [2];
  realtime header_time [2];

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = mix64({32'h9E37_79B9, value}) | 64'd1;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%.1f ns ERROR remote: %s", $realtime, message);
  endfunction

  initial begin
    for (int i = 0; i < 64; i++) begin
      chip_delay[i] = -1.0;
      chip_error[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      open[i] = 0;
      first_word[i] = 64'd0;
      header_waiting[i] = 0;
      header[i] = 96'd0;
      header_time[i] = 0.0;
    end
    rx0_data = 64'd0;
    rx0_valid = 0;
    rx0_sof = 0;
    rx1_data = 64'd0;
    rx1_valid = 0;
    rx1_sof = 0;
  end

  function automatic logic [63:0] mem_read(input logic [42:0] key);
    return mem.exists(key) ? mem[key] : memory_init(key);
  endfunction

  // TX DECODE
  function automatic void receive_word(input int link, input logic valid, input logic sof, input logic [63:0] data);
    if (ignore_tx) begin
      open[link] = 0;
      return;
    end
    if (check_tx && ($isunknown(valid) || $isunknown(sof) || (valid && $isunknown(data))))
      fail($sformatf("tx%0d valid, sof or data unknown", link));
    if (valid !== 1'b1) begin
      if (check_tx && open[link])
        fail($sformatf("tx%0d: flit broken by an idle word", link));
      if (check_tx && (sof !== 1'b0 || data !== 64'd0))
        fail($sformatf("tx%0d idle word with sof %b data %h", link, sof, data));
      open[link] = 0;
      return;
    end
    if (sof) begin
      if (check_tx && open[link])
        fail($sformatf("tx%0d: start of flit inside a flit", link));
      open[link] = 1;
      first_word[link] = data;
      return;
    end
    if (!open[link]) begin
      if (check_tx)
        fail($sformatf("tx%0d: second word without a first", link));
      return;
    end
    open[link] = 0;
    receive_flit(link, {first_word[link], data});
  endfunction

  function automatic void receive_flit(input int link, input logic [127:0] flit);
    logic [95:0] payload;
    logic [3:0] kind;
    payload = flit[127:32];
    kind = payload[95:92];
    if (flit[31:0] !== crc32(payload)) begin
      if (check_tx)
        fail($sformatf("tx%0d flit %h has a bad CRC", link, flit));
      return;
    end
    if (header_waiting[link] && kind != FLIT_WDATA) begin
      if (check_tx)
        fail($sformatf("tx%0d: WRITE header for tag %0d not followed by its data", link, header[link][91:83]));
      header_waiting[link] = 0;
    end
    case (kind)
      FLIT_READ: begin
        if (check_tx && payload[23:0] !== 24'd0)
          fail($sformatf("tx%0d READ header reserved bits %h", link, payload[23:0]));
        take_request(link, payload, 64'd0, $realtime);
      end
      FLIT_WRITE: begin
        if (check_tx && payload[23:0] !== 24'd0)
          fail($sformatf("tx%0d WRITE header reserved bits %h", link, payload[23:0]));
        header_waiting[link] = 1;
        header[link] = payload;
        header_time[link] = $realtime;
      end
      FLIT_WDATA: begin
        if (!header_waiting[link]) begin
          if (check_tx)
            fail($sformatf("tx%0d WDATA for tag %0d without a header", link, payload[91:83]));
        end else begin
          if (check_tx && (payload[91:75] !== header[link][91:75] || payload[74:64] !== 11'd0))
            fail($sformatf("tx%0d WDATA tag/gen %h does not match header %h", link, payload[91:75],
                           header[link][91:75]));
          header_waiting[link] = 0;
          take_request(link, header[link], payload[63:0], header_time[link]);
        end
      end
      default:
        if (check_tx)
          fail($sformatf("tx%0d flit type %h", link, kind));
    endcase
  endfunction

  function automatic real request_delay(input logic [5:0] chip);
    real spread;
    if (chip_delay[chip] > 0.0)
      return chip_delay[chip];
    spread = delay_max - delay_min;
    if (spread <= 0.0)
      return delay_min;
    return delay_min + spread * real'(random32() % 1001) / 1000.0;
  endfunction

  function automatic void take_request(input int link, input logic [95:0] payload, input logic [63:0] data,
                                       input realtime header_at);
    work_t w;
    int i;
    real delay;
    w.kind = payload[95:92];
    w.tag = payload[91:83];
    w.gen = payload[82:75];
    w.key = {payload[74:69], payload[60:24]};
    w.be = payload[68:61];
    w.data = data;
    w.link = link;
    w.asked = header_at;
    w.seq = dmu_tb.model.observe_request(link, w.kind, w.tag, w.gen, payload[74:69], w.be, payload[60:24],
                                         data, header_at);
    requests++;
    if (drop_request_next > 0 && (fault_kind == 4'd0 || w.kind == fault_kind) && (fault_link < 0 || link == fault_link)) begin
      drop_request_next--;
      injected++;
      dmu_tb.model.note_fault(w.seq, $realtime);
      return;
    end

    // Execution is halfway to the answer, so different addresses run out of order.
    delay = request_delay(payload[74:69]);
    w.execute_at = $realtime + delay / 2.0;
    w.answer_at = $realtime + delay;
    i = pending.size();
    while (i > 0 && pending[i - 1].execute_at > w.execute_at)
      i--;
    pending.insert(i, w);
  endfunction

  // EXECUTION
  function automatic void queue_response(input int link, input response_t r);
    if (hold)
      parked.push_back(r);
    else
      enqueue(link, r);
  endfunction

  function automatic void enqueue(input int link, input response_t r);
    int i;
    if (link == 0) begin
      i = outbox0.size();
      while (i > 0 && outbox0[i - 1].ready > r.ready)
        i--;
      outbox0.insert(i, r);
    end else begin
      i = outbox1.size();
      while (i > 0 && outbox1[i - 1].ready > r.ready)
        i--;
      outbox1.insert(i, r);
    end
  endfunction

  function automatic void execute(input work_t w);
    logic [63:0] old;
    logic [63:0] merged;
    logic error;
    logic [63:0] answer;
    logic [95:0] payload;
    response_t r;
    int link;
    int bit_index;

    error = chip_error[w.key[42:37]];
    old = mem_read(w.key);
    answer = 64'd0;
    if (error)
      answer = w.kind == FLIT_READ ? error_data(w.key) : 64'd0;
    else if (w.kind == FLIT_READ)
      answer = old;
    else begin
      for (int b = 0; b < 8; b++)
        merged[8*b +: 8] = w.be[b] ? w.data[8*b +: 8] : old[8*b +: 8];
      mem[w.key] = merged;
    end
    payload = response_payload(w.tag, w.gen, error, answer);
    r.flit = {payload, crc32(payload)};
    r.seq = w.seq;
    r.good = 1;
    r.cut = 0;
    r.asked = w.asked;
    r.ready = w.answer_at;

    case (answer_link)
      0: link = w.link;
      1: link = 1 - w.link;
      default: link = int'(random32() % 2);
    endcase
    r.link = link;

    if (timed_seq >= 0 && w.seq == timed_seq) begin
      timed_seq = -1;
      timed = r;
      timed_held = 1;
      return;
    end
    if ((fault_kind != 4'd0 && w.kind != fault_kind) || (fault_link >= 0 && w.link != fault_link)) begin
      queue_response(link, r);
      return;
    end
    if (keep_duplicate_next > 0) begin
      keep_duplicate_next--;
      kept = r;
      kept_valid = 1;
    end
    if (drop_response_next > 0) begin
      drop_response_next--;
      injected++;
      dmu_tb.model.note_fault(w.seq, $realtime);
      return;
    end
    if (corrupt_response_next > 0) begin
      corrupt_response_next--;
      injected++;
      bit_index = random32() % 128;
      r.flit[bit_index] = ~r.flit[bit_index];
      r.good = 0;
      dmu_tb.model.note_fault(w.seq, $realtime);
    end else if (late_response_next > 0) begin
      late_response_next--;
      injected++;
      r.ready = r.ready + late_ns;
      dmu_tb.model.note_fault(w.seq, $realtime);
    end else if (duplicate_response_next > 0) begin
      duplicate_response_next--;
      injected++;
      queue_response(link, r);
      r.ready = r.ready + duplicate_ns;
    end
    queue_response(link, r);
  endfunction

  // Sends a response flit that no request asked for (wrong generation or type).
  function automatic void inject_response(input int link, input logic [95:0] payload, input realtime ready);
    response_t r;
    r.flit = {payload, crc32(payload)};
    r.seq = -2;
    r.link = link;
    r.good = 1;
    r.cut = 0;
    r.asked = -1.0;
    r.ready = ready;
    enqueue(link, r);
  endfunction

  // Sends word 0 of a response flit and holds its word 1 until finish_cut. The flit
  // must have no effect and no count, since its first word is lost to a reset.
  function automatic void send_cut(input int link, input logic [95:0] payload, input realtime ready);
    response_t r;
    r.flit = {payload, crc32(payload)};
    r.seq = -3;
    r.link = link;
    r.good = 1;
    r.cut = 1;
    r.asked = -1.0;
    r.ready = ready;
    enqueue(link, r);
  endfunction

  // Sends the kept copy now, as a late duplicate.
  function automatic void send_kept(input realtime ready);
    if (!kept_valid)
      return;
    kept.ready = ready;
    if (dmu_tb.verbose)
      $display("%.1f ns remote sends a kept duplicate on link %0d: %h", $realtime, kept.link, kept.flit);
    enqueue(kept.link, kept);
    kept_valid = 0;
  endfunction

  // Word 0 of the held answer leaves on the first clk_rxN edge at or after ready.
  function automatic void send_timed(input realtime ready);
    if (!timed_held)
      return;
    timed.ready = ready;
    timed_held = 0;
    timed_queued = 1;
  endfunction

  function automatic void release_held(input realtime ready);
    response_t r;
    hold = 0;
    while (parked.size() > 0) begin
      r = parked.pop_front();
      r.ready = ready;
      queue_response(r.link, r);
    end
  endfunction

  function automatic int pending_work();
    return pending.size() + outbox0.size() + outbox1.size() + parked.size() + int'(timed_held) + int'(timed_queued);
  endfunction

  function automatic void clear_decode();
    for (int i = 0; i < 2; i++) begin
      open[i] = 0;
      header_waiting[i] = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    receive_word(0, tx0_valid, tx0_sof, tx0_data);
    receive_word(1, tx1_valid, tx1_sof, tx1_data);
    while (pending.size() > 0 && pending[0].execute_at <= $realtime)
      execute(pending.pop_front());
  end

  // RESPONSE DRIVERS
  bit second_due [2];
  logic [63:0] second_word [2];
  int second_seq [2];
  bit second_good [2];
  bit second_held [2];
  realtime second_asked [2];
  logic [63:0] sending_word [2];

  initial begin
    second_due[0] = 0;
    second_due[1] = 0;
    second_word[0] = 64'd0;
    second_word[1] = 64'd0;
    second_seq[0] = -1;
    second_seq[1] = -1;
    second_good[0] = 0;
    second_good[1] = 0;
    second_held[0] = 0;
    second_held[1] = 0;
    second_asked[0] = -1.0;
    second_asked[1] = -1.0;
  end

  function automatic void finish_cut(input int link);
    second_held[link] = 0;
  endfunction

  function automatic bit gap();
    return rx_gap_permille > 0 && int'(random32() % 1000) < rx_gap_permille;
  endfunction

  function automatic void finish_flit(input int link);
    realtime captured;
    bit certain;
    captured = $realtime + rx_period[link];
    certain = !link_down[link];
    responses++;
    if (second_asked[link] >= 0.0 && captured - second_asked[link] > longest_answer)
      longest_answer = captured - second_asked[link];
    if (dmu_tb.verbose)
      $display("%.1f ns remote response on link %0d for access %0d, tag %0d gen %0d, good %0d certain %0d", $realtime,
               link, second_seq[link], sending_word[link][59:51], sending_word[link][50:43], second_good[link], certain);
    if (second_seq[link] == -2) begin
      if (certain)
        dmu_tb.model.note_drop(captured);
      return;
    end
    if (second_seq[link] == -3)
      return;
    dmu_tb.model.note_delivery(second_seq[link], second_good[link], certain, captured);
    if (certain && second_good[link]) begin
      recent[link].push_back('{second_seq[link], captured});
      while (recent[link].size() > 0 && recent[link][0].captured < $realtime - 40.0 * rx_period[link])
        void'(recent[link].pop_front());
    end
  endfunction

  // A reset of the link's buffer starts now: answers captured within the receive latency may be lost.
  function automatic void link_reset(input int link, input real window);
    link_down[link] = 1;
    foreach (recent[link][i])
      if (recent[link][i].captured > $realtime - window)
        dmu_tb.model.note_lost(recent[link][i].seq, recent[link][i].captured);
    recent[link].delete();
  endfunction

  // Next word for a link: {valid, sof, data}.
  function automatic logic [65:0] next_word(input int link);
    response_t r;
    logic [65:0] word;
    word = 66'd0;
    if (scramble)
      return {random32(), random32(), random32()} >> 30;
    if (second_due[link]) begin
      if (second_held[link] || gap())
        return word;
      second_due[link] = 0;
      finish_flit(link);
      return {2'b10, second_word[link]};
    end
    if (timed_queued && timed.link == link && timed.ready <= $realtime) begin
      r = timed;
      timed_queued = 0;
    end else begin
      if ($realtime >= quiet_from[link] && $realtime <= quiet_to[link])
        return word;
      if (gap())
        return word;
      if (link == 0) begin
        if (outbox0.size() == 0 || outbox0[0].ready > $realtime)
          return word;
        r = outbox0.pop_front();
      end else begin
        if (outbox1.size() == 0 || outbox1[0].ready > $realtime)
          return word;
        r = outbox1.pop_front();
      end
    end
    second_due[link] = 1;
    second_word[link] = r.flit[63:0];
    second_seq[link] = r.seq;
    second_good[link] = r.good;
    second_held[link] = r.cut;
    second_asked[link] = r.asked;
    sending_word[link] = r.flit[127:64];
    return {2'b11, r.flit[127:64]};
  endfunction

  always @(posedge clk_rx0) begin
    logic [65:0] word;
    word = next_word(0);
    rx0_valid <= word[65];
    rx0_sof <= word[64];
    rx0_data <= word[63:0];
  end

  always @(posedge clk_rx1) begin
    logic [65:0] word;
    word = next_word(1);
    rx1_valid <= word[65];
    rx1_sof <= word[64];
    rx1_data <= word[63:0];
  end

endmodule
