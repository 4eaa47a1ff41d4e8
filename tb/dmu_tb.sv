// Self-checking top-level testbench of the design-memory access unit.
module dmu_tb;
  timeunit 1ns;
  timeprecision 1fs;
  import dmu_tb_pkg::*;

  // SETTINGS
  string test = "workload";
  int unsigned seed = 1;
  real period = 1.0;                       // clk_core, from +period_ns
  real time_limit = 400000.0;              // ns
  bit verbose = 0;
  localparam int SB_ENTRIES = dmu_pkg::SB_ENTRIES;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_rx0 = 0;
  logic clk_rx1 = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_rx0_n = 0;
  logic rst_rx1_n = 0;
  logic rst_ring_n = 0;
  bit clocks_on = 0;
  real rx_period [2];
  real rx_phase [2];

  // DUT PORTS
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire clk_half_out;
  logic lp_req_valid = 0;
  wire lp_req_ready;
  logic [127:0] lp_req_data = 128'd0;
  wire lp_rsp_valid;
  logic lp_rsp_ready = 0;
  wire [63:0] lp_rsp_data;
  wire [5:0] lp_rsp_requester;
  wire [1:0] lp_rsp_status;
  wire lp_adv_valid;
  wire [7:0] lp_adv_cycle;
  wire [63:0] tx0_data;
  wire tx0_valid;
  wire tx0_sof;
  wire [63:0] tx1_data;
  wire tx1_valid;
  wire tx1_sof;
  wire [63:0] rx0_data;
  wire rx0_valid;
  wire rx0_sof;
  wire [63:0] rx1_data;
  wire rx1_valid;
  wire rx1_sof;
  wire [7:0] ring_in_data;
  wire ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  dmu dut (
    .clk_core         (clk_core),
    .clk_rx0          (clk_rx0),
    .clk_rx1          (clk_rx1),
    .clk_ring         (clk_ring),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_rx0_n        (rst_rx0_n),
    .rst_rx1_n        (rst_rx1_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_half_out     (clk_half_out),
    .lp_req_valid     (lp_req_valid),
    .lp_req_ready     (lp_req_ready),
    .lp_req_data      (lp_req_data),
    .lp_rsp_valid     (lp_rsp_valid),
    .lp_rsp_ready     (lp_rsp_ready),
    .lp_rsp_data      (lp_rsp_data),
    .lp_rsp_requester (lp_rsp_requester),
    .lp_rsp_status    (lp_rsp_status),
    .lp_adv_valid     (lp_adv_valid),
    .lp_adv_cycle     (lp_adv_cycle),
    .tx0_data         (tx0_data),
    .tx0_valid        (tx0_valid),
    .tx0_sof          (tx0_sof),
    .tx1_data         (tx1_data),
    .tx1_valid        (tx1_valid),
    .tx1_sof          (tx1_sof),
    .rx0_data         (rx0_data),
    .rx0_valid        (rx0_valid),
    .rx0_sof          (rx0_sof),
    .rx1_data         (rx1_data),
    .rx1_valid        (rx1_valid),
    .rx1_sof          (rx1_sof),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid)
  );

  dmu_ref_model model ();

  dmu_remote remote (
    .clk_core  (clk_core),
    .clk_rx0   (clk_rx0),
    .clk_rx1   (clk_rx1),
    .tx0_data  (tx0_data),
    .tx0_valid (tx0_valid),
    .tx0_sof   (tx0_sof),
    .tx1_data  (tx1_data),
    .tx1_valid (tx1_valid),
    .tx1_sof   (tx1_sof),
    .rx0_data  (rx0_data),
    .rx0_valid (rx0_valid),
    .rx0_sof   (rx0_sof),
    .rx1_data  (rx1_data),
    .rx1_valid (rx1_valid),
    .rx1_sof   (rx1_sof)
  );

  dmu_ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ERRORS AND RANDOM NUMBERS
  int errors = 0;
  longint unsigned random_state = 64'h5851_F42D_4C95_7F2D;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%.1f ns ERROR: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + remote.errors + ring.errors;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit chance(input int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  // CLOCK GENERATORS
  initial begin : core_clock
    wait (clocks_on);
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  initial begin : rx0_clock
    wait (clocks_on);
    #(rx_phase[0]);
    forever #(rx_period[0] / 2.0) clk_rx0 = ~clk_rx0;
  end

  initial begin : rx1_clock
    wait (clocks_on);
    #(rx_phase[1]);
    forever #(rx_period[1] / 2.0) clk_rx1 = ~clk_rx1;
  end

  initial begin : ring_clock
    wait (clocks_on);
    #3.3;
    forever #10.0 clk_ring = ~clk_ring;
  end

  // RESET STATE SEEN BY THE CHECKS
  bit core_held = 0;                       // core reset has had time to act
  bit port_check = 0;
  bit shift_window = 0;                    // from the start of scan shift to the end of the resets after it
  realtime core_fall = -1.0e9;
  realtime core_release = -1.0e9;
  bit ready_seen = 1;
  bit need_resync = 0;
  int half_edges = 0;
  bit rx_in_reset [2];

  always @(posedge clk_half_out)
    half_edges++;

  // PORTS IN RESET
  // A reset pin is seen 2 or 3 edges after it changes. The core reset acts on a clk_half
  // edge at most 6 clk_core cycles after the fall (7 at power-up, where the divider starts
  // unknown) and ends no earlier than the 11th clk_core edge after the rise. The ring stage
  // is idle from the 3rd clk_ring edge after the fall, and after the rise until it has seen
  // ring_in_valid low. Each check samples the outputs ahead of the edge's own updates.
  bit half_unknown_seen = 0;
  realtime ring_fall = -1.0e9;
  realtime ring_rise = -1.0e9;
  int ring_edges = 0;
  int ring_low_edge = -1;                  // first edge since the fall with ring_in_valid low

  function automatic bit core_in_reset(input realtime now);
    if (rst_core_n === 1'b0)
      return now > core_fall + (core_fall == 0.0 ? 7.0 : 6.0) * period + 0.01;
    return core_release > core_fall && now < core_release + 11.0 * period - 0.01;
  endfunction

  function automatic bit ring_must_idle(input realtime now);
    if (scan_mode)
      return 0;
    if (rst_ring_n === 1'b0)
      return now > ring_fall + 3.0 * 20.0 + 0.01;
    if (ring_rise < ring_fall)
      return 0;
    if (now < ring_rise + 3.0 * 20.0 - 0.01)
      return 1;
    return ring_low_edge < 0 || ring_low_edge > ring_edges - 2;
  endfunction

  always @(posedge clk_core) begin
    if (port_check && !scan_mode && core_in_reset($realtime)
        && ({tx0_valid, tx0_sof, tx1_valid, tx1_sof} !== 4'd0 || {lp_req_ready, lp_rsp_valid, lp_adv_valid} !== 3'd0))
      fail($sformatf("port active in core reset: tx0 valid %b sof %b, tx1 valid %b sof %b, ready %b rsp_valid %b adv_valid %b",
                     tx0_valid, tx0_sof, tx1_valid, tx1_sof, lp_req_ready, lp_rsp_valid, lp_adv_valid));
    if (port_check && $isunknown(clk_half_out) && !half_unknown_seen) begin
      fail("clk_half_out unknown after the core reset has acted");
      half_unknown_seen = 1;
    end
  end

  always @(negedge rst_ring_n) begin
    ring_fall = $realtime;
    ring_low_edge = -1;
  end

  always @(posedge rst_ring_n)
    ring_rise = $realtime;

  always @(posedge clk_ring) begin
    ring_edges++;
    if (port_check && ring_must_idle($realtime) && (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0))
      fail($sformatf("ring_out valid %b data %h while the ring stage is in reset or waits for an idle byte",
                     ring_out_valid, ring_out_data));
    if (ring_low_edge < 0 && ring_in_valid === 1'b0)
      ring_low_edge = ring_edges;
  end

  // LATENCY AT THE PINS
  // The request budget is taken only for an access that meets no contention: every earlier
  // access has left, its bank has a free entry, its address is not held, fewer than 500 tags
  // are in flight and no re-send can be due. The advance is counted from the clk_rxN edge
  // that captures the cycle's last answer, so its figure is that count less the stated
  // receive path, and it is taken only where that answer met no other flit on either link.
  realtime header_accept [int];            // accepted without contention, by access
  bit header_seen [int];
  int header_unsent = 0;                   // accepted, not failed, no header at the pins yet
  realtime tx_last_word = -1.0e9;
  int header_count = 0;
  int header_first_worst = 0;
  int header_last_worst = 0;
  bit tx_open [2];
  realtime tx_link_word [2] = '{-1.0e9, -1.0e9};   // last valid word, per link
  logic [63:0] tx_first [2];
  realtime tx_first_time [2];

  // Headers that carry the tag of the access under the expiry sweep.
  typedef struct {
    realtime word0;                        // clk_core edge that put word 0 on the pins
    bit idle;                              // no word on the link in the 3 cycles before
    int link;
    logic [7:0] gen;
  } header_log_t;

  int expiry_watch = -1;
  header_log_t expiry_headers[$];
  realtime expiry_words [2][$];            // clk_core edges that put a word on each link's pins

  bit rx_open [2];
  realtime rx_done [2][$];                 // recent captures of a flit's last word
  int rx_uncertain = 0;                    // flits completed in a core reset or just after it
  realtime link_reset_fall [2];
  realtime link_reset_rise [2];

  bit adv_pending = 0;
  int adv_epoch = -1;
  int adv_first = 0;
  int adv_last = -1;
  realtime adv_open = 0.0;                 // start of the current design cycle
  realtime adv_close = 0.0;
  logic adv_previous = 1'b0;
  int advance_count = 0;
  int advance_worst = 0;
  int advance_pins_worst = 0;
  int close_count = 0;
  int close_worst = 0;

  function automatic bit answered_before(input int s, input realtime limit);
    return model.acc[s].answered >= 0.0 && model.acc[s].answered < limit;
  endfunction

  function automatic bit retired_before(input int s, input realtime limit);
    if (model.acc[s].responds)
      return model.acc[s].retired;
    return answered_before(s, limit);
  endfunction

  function automatic bit uncontended(input int s, input realtime now);
    int oldest;
    bit pending_keys [logic [42:0]];
    logic [2:0] bank;
    if (model.acc[s].failed || model.reset_window || header_unsent > 0 || tx_last_word > now - 4.0 * period)
      return 0;
    if (model.acc[s].prev >= 0 && !answered_before(model.acc[s].prev, now - 20.0 * period))
      return 0;
    bank = bank_of(model.acc[s].addr);
    oldest = s;
    for (int p = s - 1; p >= 0 && p > s - 1024; p--) begin
      if (model.acc[p].epoch != model.epoch)
        break;
      if (!retired_before(p, now - 40.0 * period))
        oldest = p;
      if (model.acc[p].failed)
        continue;
      if (model.acc[p].answered < 0.0 && (model.acc[p].maybe_answered >= 0.0
                                          || model.acc[p].last_send < now - (model.timeout_cycles() - 100) * period))
        return 0;
      if (bank_of(model.acc[p].addr) == bank && !answered_before(p, now - 20.0 * period))
        pending_keys[model.acc[p].key] = 1;
    end
    return s - oldest < 500 && pending_keys.num() < SB_ENTRIES;
  endfunction

  function automatic void latency_accept(input int s, input realtime now);
    if (model.acc[s].failed)
      return;
    if (uncontended(s, now))
      header_accept[s] = now;
    header_unsent++;
  endfunction

  // A word at the pins after clk_core edge W is sampled at edge W+1.
  function automatic void check_header(input int s, input realtime first_word, input realtime last_word);
    int first;
    int last;
    first = $rtoi((first_word - header_accept[s]) / period + 0.5) - 1;
    last = $rtoi((last_word - header_accept[s]) / period + 0.5) - 1;
    header_count++;
    if (first > header_first_worst)
      header_first_worst = first;
    if (last > header_last_worst)
      header_last_worst = last;
    if (verbose)
      $display("%.1f ns tag %0d header words at clk_core edges %0d and %0d after acceptance", $realtime,
               model.acc[s].tag, first, last);
    if (first > HEADER_LATENCY_MAX || last > HEADER_LATENCY_MAX)
      fail($sformatf("tag %0d: header words at the pins %0d and %0d clk_core cycles after acceptance, limit %0d",
                     model.acc[s].tag, first, last, HEADER_LATENCY_MAX));
  endfunction

  function automatic void observe_tx(input int link, input logic valid, input logic sof, input logic [63:0] data);
    int s;
    bit idle;
    if (valid !== 1'b1 || shift_window) begin
      tx_open[link] = 0;
      return;
    end
    tx_last_word = $realtime;
    if (expiry_watch >= 0)
      expiry_words[link].push_back($realtime - period);
    idle = tx_link_word[link] < $realtime - 3.5 * period;
    tx_link_word[link] = $realtime;
    if (sof === 1'b1) begin
      if (expiry_watch >= 0 && (data[63:60] == FLIT_READ || data[63:60] == FLIT_WRITE)
          && data[59:51] == model.acc[expiry_watch].tag)
        expiry_headers.push_back('{$realtime - period, idle, link, data[50:43]});
      tx_open[link] = 1;
      tx_first[link] = data;
      tx_first_time[link] = $realtime;
      return;
    end
    if (!tx_open[link])
      return;
    tx_open[link] = 0;
    if (tx_first[link][63:60] != FLIT_READ && tx_first[link][63:60] != FLIT_WRITE)
      return;
    s = model.find(tx_first[link][59:51], tx_first[link][50:43]);
    if (s < 0 || header_seen.exists(s))
      return;
    header_seen[s] = 1;
    header_unsent--;
    if (header_accept.exists(s))
      check_header(s, tx_first_time[link], $realtime);
  endfunction

  always @(posedge clk_core) begin
    observe_tx(0, tx0_valid, tx0_sof, tx0_data);
    observe_tx(1, tx1_valid, tx1_sof, tx1_data);
  end

  // Flits paired as the RX rules of the specification pair them.
  function automatic void observe_rx(input int link, input logic valid, input logic sof);
    if (valid !== 1'b1)
      return;
    if (sof === 1'b1) begin
      rx_open[link] = 1;
      return;
    end
    if (!rx_open[link])
      return;
    rx_open[link] = 0;
    rx_done[link].push_back($realtime);
    if (rx_done[link].size() > 32)
      void'(rx_done[link].pop_front());
    if (rst_core_n !== 1'b1 || $realtime < core_release + 40.0 * period)
      rx_uncertain++;
  endfunction

  realtime rx_edge [2];

  always @(posedge clk_rx0) begin
    rx_edge[0] = $realtime;
    observe_rx(0, rx0_valid, rx0_sof);
  end

  always @(posedge clk_rx1) begin
    rx_edge[1] = $realtime;
    observe_rx(1, rx1_valid, rx1_sof);
  end

  function automatic bit answer_alone(input realtime captured);
    for (int link = 0; link < 2; link++)
      foreach (rx_done[link][i])
        if ((rx_done[link][i] < captured - 0.01 || rx_done[link][i] > captured + 0.01)
            && rx_done[link][i] > captured - 4.0 * period && rx_done[link][i] < captured + 2.0 * period)
          return 0;
    return 1;
  endfunction

  function automatic void latency_close(input realtime now);
    adv_pending = 1;
    adv_epoch = model.epoch;
    adv_last = model.acc.size() - 1;
    adv_close = now;
  endfunction

  // Edges of clk_core after a clk_rxN capture, up to and including the edge that raised lp_adv_valid.
  function automatic void measure_advance(input realtime raised);
    realtime latest;
    bit clean;
    int edges;
    if (!adv_pending || adv_epoch != model.epoch)
      return;
    adv_pending = 0;
    clean = model.last_disturb < adv_open && link_reset_fall[0] < adv_open && link_reset_fall[1] < adv_open;
    latest = -1.0;
    for (int s = adv_first; s <= adv_last; s++) begin
      if (model.acc[s].epoch != model.epoch || model.acc[s].failed)
        continue;
      if (model.acc[s].answered < 0.0 || model.acc[s].maybe_answered >= 0.0 || model.acc[s].faults > 0
          || model.acc[s].sends != 1)
        clean = 0;
      if (model.acc[s].answered > latest)
        latest = model.acc[s].answered;
    end
    adv_first = adv_last + 1;
    adv_open = raised;
    if (!clean)
      return;
    if (latest >= 0.0 && adv_close <= latest) begin
      edges = $rtoi($ceil((raised - latest) / period - 0.001));
      if (edges > advance_pins_worst)
        advance_pins_worst = edges;
      if (edges > RECEIVE_LATENCY_MAX + ADVANCE_LATENCY_MAX)
        fail($sformatf("lp_adv_valid %0d clk_core edges after the capture of the last answer, budget %0d",
                       edges, RECEIVE_LATENCY_MAX + ADVANCE_LATENCY_MAX));
      if (answer_alone(latest)) begin
        advance_count++;
        if (edges - RECEIVE_LATENCY > advance_worst)
          advance_worst = edges - RECEIVE_LATENCY;
        if (verbose)
          $display("%.1f ns advance %0d clk_core edges after the last answer's capture", $realtime, edges);
        if (edges - RECEIVE_LATENCY > ADVANCE_LATENCY_MAX)
          fail($sformatf("lp_adv_valid %0d clk_core edges after the last answer's capture, %0d after its ROB write, limit %0d",
                         edges, edges - RECEIVE_LATENCY, ADVANCE_LATENCY_MAX));
      end
    end else if (latest < 0.0 || latest + (RECEIVE_LATENCY_MAX + 2) * period <= adv_close) begin
      edges = $rtoi((raised - adv_close) / period + 0.5);
      close_count++;
      if (edges > close_worst)
        close_worst = edges;
      if (edges > CLOSE_ADVANCE_MAX)
        fail($sformatf("lp_adv_valid %0d clk_core edges after a CLOSE of a cycle already done, expected %0d",
                       edges, CLOSE_ADVANCE_MAX));
    end
  endfunction

  always @(posedge clk_core) begin
    if (port_check && lp_adv_valid === 1'b1 && adv_previous !== 1'b1)
      measure_advance($realtime - period);
    adv_previous = lp_adv_valid;
  end

  function automatic void latency_reset();
    header_unsent = 0;
    adv_pending = 0;
    adv_first = model.acc.size();
    adv_open = $realtime;
    rx_open[0] = 0;
    rx_open[1] = 0;
  endfunction

  // LOCAL PORT
  logic [127:0] requests[$];
  bit presenting = 0;
  logic [127:0] presented = 128'd0;
  bit waiting_advance = 0;
  logic [7:0] gen_cycle = 8'd0;
  int tags_pushed = 0;
  int offer_permille = 1000;
  int ready_permille = 1000;
  bit random_inputs = 0;
  bit measuring = 0;
  int offered_cycles = 0;
  int accepted_cycles = 0;
  int accepted_total = 0;
  int responses_total = 0;
  int advances_total = 0;
  bit rsp_stalled = 0;
  logic [71:0] rsp_stalled_fields = 72'd0;
  bit load_watch = 0;                      // bank_load names a wrong OST word A at the retire
  realtime last_sample = 0.0;

  initial begin : local_port
    wait (clocks_on);
    forever begin
      @(posedge clk_half_out);
      sample_local_port();
      #(0.1 * period);
      drive_local_port();
    end
  end

  // Pending addresses of the fullest scoreboard bank, as the bench sees them.
  function automatic int fullest_bank(input realtime now);
    int count [8];
    bit seen [logic [42:0]];
    int worst;
    worst = 0;
    for (int b = 0; b < 8; b++)
      count[b] = 0;
    for (int s = model.acc.size() - 1; s >= 0 && s > model.acc.size() - 400; s--) begin
      if (model.acc[s].failed || seen.exists(model.acc[s].key))
        continue;
      seen[model.acc[s].key] = 1;
      if (model.acc[s].answered < 0.0 || model.acc[s].answered > now - 14.0 * period)
        count[bank_of(model.acc[s].addr)]++;
    end
    for (int b = 0; b < 8; b++)
      if (count[b] > worst)
        worst = count[b];
    return worst;
  endfunction

  function automatic void sample_local_port();
    realtime now;
    bit accepted;
    now = $realtime;
    accepted = 0;

    if (port_check) begin
      if ($isunknown({lp_req_ready, lp_rsp_valid, lp_adv_valid}))
        fail($sformatf("local port control unknown: ready %b rsp_valid %b adv_valid %b", lp_req_ready,
                       lp_rsp_valid, lp_adv_valid));
      if (lp_req_ready === 1'b1 && now < core_release + DRAIN_CYCLES * period)
        fail($sformatf("lp_req_ready high %.0f clk_core cycles after the core reset release, drain is %0d",
                       (now - core_release) / period, DRAIN_CYCLES));
      if (!ready_seen && rst_core_n && lp_req_ready !== 1'b1 && now > core_release + (DRAIN_CYCLES + 18) * period) begin
        fail("lp_req_ready still low 2066 clk_core cycles after the core reset release");
        ready_seen = 1;
      end
      if (lp_rsp_valid === 1'b1 && $isunknown({lp_rsp_data, lp_rsp_requester, lp_rsp_status}))
        fail("lp_rsp fields unknown while valid");
      if (lp_adv_valid === 1'b1 && $isunknown(lp_adv_cycle))
        fail("lp_adv_cycle unknown while valid");
      if (model.closing && lp_req_ready === 1'b1 && lp_adv_valid !== 1'b1)
        fail($sformatf("lp_req_ready high before the advance of cycle %0d", model.current_cycle));

      // A response that waits must hold still.
      if (rsp_stalled && rst_core_n && core_fall < last_sample
          && (lp_rsp_valid !== 1'b1 || {lp_rsp_data, lp_rsp_requester, lp_rsp_status} !== rsp_stalled_fields))
        fail("lp_rsp changed while lp_rsp_ready was low");
      rsp_stalled = lp_rsp_valid === 1'b1 && lp_rsp_ready === 1'b0;
      rsp_stalled_fields = {lp_rsp_data, lp_rsp_requester, lp_rsp_status};

      if (lp_adv_valid === 1'b1) begin
        if (verbose)
          $display("%.1f ns advance of cycle %0d", now, lp_adv_cycle);
        model.check_advance(lp_adv_cycle, now);
        advances_total++;
        waiting_advance = 0;
      end
      if (lp_rsp_valid === 1'b1 && lp_rsp_ready === 1'b1) begin
        if (verbose)
          $display("%.1f ns response status %0d data %h, %0d due", now, lp_rsp_status, lp_rsp_data,
                   model.expected_responses.size());
        if (load_watch)
          load_response(lp_rsp_data, lp_rsp_requester, lp_rsp_status);
        model.check_response(lp_rsp_data, lp_rsp_requester, lp_rsp_status);
        responses_total++;
      end
    end
    if (lp_req_ready === 1'b1)
      ready_seen = 1;

    if (presenting && lp_req_valid && lp_req_ready === 1'b1 && !core_held && rst_core_n) begin
      if (need_resync) begin
        model.mem = remote.mem;
        need_resync = 0;
      end
      if (presented[127:126] == OP_CLOSE) begin
        if (verbose)
          $display("%.1f ns CLOSE of cycle %0d accepted", now, presented[119:112]);
        if (presented[119:112] == model.current_cycle)
          latency_close(now);
        model.close(presented[119:112], now);
        waiting_advance = model.closing;
      end else begin
        latency_accept(model.accept(presented, now), now);
        accepted = 1;
        accepted_total++;
      end
      presenting = 0;
    end
    if (measuring && lp_req_valid && !(presented[127:126] == OP_CLOSE && !accepted)) begin
      offered_cycles++;
      if (accepted)
        accepted_cycles++;
      else if (verbose)
        $display("%.1f ns offered access not accepted, fullest bank %0d", now, fullest_bank(now));
    end
    last_sample = now;
  endfunction

  function automatic void drive_local_port();
    if (random_inputs) begin
      lp_req_valid = random32() % 2 == 1;
      lp_req_data = {random64(), random64()};
      lp_rsp_ready = random32() % 2 == 1;
      return;
    end
    if (!presenting && !waiting_advance && requests.size() > 0 && chance(offer_permille)) begin
      presented = requests.pop_front();
      presenting = 1;
    end
    lp_req_valid = presenting;
    lp_req_data = presenting ? presented : {random64(), random64()};
    lp_rsp_ready = chance(ready_permille);
  endfunction

  // REQUEST BUILDERS
  function automatic void push(input logic [1:0] op, input logic [39:0] addr, input logic [63:0] data,
                               input logic [7:0] be, input int cycle_offset = 0);
    requests.push_back({op, 6'(random32()), 8'(gen_cycle + 8'(cycle_offset)), be, addr, data});
    if (op != OP_CLOSE)
      tags_pushed++;
  endfunction

  function automatic void push_read(input logic [39:0] addr, input int cycle_offset = 0);
    push(OP_READ, addr, random64(), chance(900) ? 8'hFF : 8'(random32()), cycle_offset);
  endfunction

  function automatic void push_write(input logic [39:0] addr, input int cycle_offset = 0);
    push(OP_WRITE, addr, random64(), chance(800) ? 8'hFF : 8'(random32() | 1), cycle_offset);
  endfunction

  function automatic void push_close(input int cycle_offset = 0);
    push(OP_CLOSE, 40'(random64()), random64(), 8'(random32()), cycle_offset);
    if (cycle_offset == 0)
      gen_cycle = gen_cycle + 8'd1;
  endfunction

  // ADDRESSES
  typedef struct {
    logic [39:0] base;
    int unsigned size;
  } region_t;

  region_t regions[$];
  int bank_turn = 0;
  int fresh_count = 0;

  function automatic void add_region(input logic [39:0] base, input int unsigned size);
    region_t r;
    r.base = base;
    r.size = size;
    regions.push_back(r);
  endfunction

  // An address in a random region, in the next scoreboard bank in turn.
  function automatic logic [39:0] next_address();
    region_t r;
    logic [39:0] addr;
    r = regions[random32() % regions.size()];
    addr = r.base + 40'(random32() % r.size);
    bank_turn++;
    return to_bank(addr, 3'(bank_turn));
  endfunction

  // An address that no earlier access used, in the given route's space.
  function automatic logic [39:0] fresh_address(input logic [7:0] space, input int bank = -1);
    logic [39:0] addr;
    fresh_count++;
    addr = {space, 32'h4000_0000 + 32'(fresh_count) * 32'd64} | 40'(random32() % 8);
    if (bank < 0) begin
      bank_turn++;
      return to_bank(addr, 3'(bank_turn));
    end
    return to_bank(addr, 3'(bank));
  endfunction

  // A bank takes a same-address pair only if none of its last six turns held one, so that
  // the pending addresses of a bank stay below SB_ENTRIES at the workload's round trip.
  int bank_slots [8];
  int last_pair [8];

  task automatic traffic(input int count, input int read_permille, input int pair_permille, input int close_every);
    logic [39:0] addr;
    int since_close;
    int bank;
    since_close = 0;
    for (int i = 0; i < count; i++) begin
      addr = next_address();
      bank = int'(bank_of(addr));
      bank_slots[bank]++;
      if (chance(read_permille))
        push_read(addr);
      else
        push_write(addr);
      since_close++;
      if (chance(pair_permille) && i + 1 < count && bank_slots[bank] - last_pair[bank] > 6) begin
        last_pair[bank] = bank_slots[bank];
        i++;
        since_close++;
        if (chance(read_permille))
          push_read(addr);
        else
          push_write(addr);
      end
      if (close_every > 0 && since_close >= close_every) begin
        push_close();
        since_close = 0;
      end
    end
  endtask

  // WAITING
  task automatic wait_cycles(input int cycles);
    #(cycles * period);
  endtask

  task automatic wait_sent();
    while (requests.size() > 0 || presenting)
      wait_cycles(2);
  endtask

  task automatic wait_quiet(input real limit_ns = 60000.0);
    realtime start;
    start = $realtime;
    while (requests.size() > 0 || presenting || waiting_advance || model.expected_responses.size() > 0
           || remote.pending_work() > 0 || model.unsent > 0) begin
      wait_cycles(4);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("not idle after %.0f ns: %0d queued, presenting %0d, advance pending %0d, %0d responses due, remote busy %0d, %0d unsent",
                       limit_ns, requests.size(), presenting, waiting_advance, model.expected_responses.size(),
                       remote.pending_work(), model.unsent));
        finish_run();
      end
    end
    wait_cycles(40);
  endtask

  task automatic close_and_wait();
    push_close();
    wait_quiet();
  endtask

  function automatic void start_measure();
    offered_cycles = 0;
    accepted_cycles = 0;
    measuring = 1;
  endfunction

  function automatic int stop_measure();
    measuring = 0;
    if (offered_cycles == 0)
      return 0;
    return int'((longint'(accepted_cycles) * 1000) / offered_cycles);
  endfunction

  // Waits until the given number of further accesses have been accepted.
  task automatic wait_accepted(input int count);
    int target;
    target = accepted_total + count;
    while (accepted_total < target && (requests.size() > 0 || presenting))
      wait_cycles(2);
  endtask

  // RESET EDGES
  // Simulation resolves every synchronizer in 2 edges, so the bench expects the early edge of
  // each range that the specification gives. A reset pin that moves on a clk_core edge races
  // the first synchronizer stage, and those resets are not timed.
  bit reset_edges_exact = 0;

  // clk_half_out low just before a clk_core edge means that edge is a rising clk_half edge.
  task automatic check_reset_assert();
    int assert_edge;
    assert_edge = 0;
    if (shift_window)
      return;
    for (int edge_count = 1; edge_count <= 9; edge_count++) begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b0)
        return;
      if (assert_edge > 0) begin
        if (tx0_valid !== 1'b0 || tx1_valid !== 1'b0 || tx0_sof !== 1'b0 || tx1_sof !== 1'b0)
          fail($sformatf("tx valid or sof high after clk_core edge %0d, at which the core reset asserts",
                         assert_edge));
        if (lp_req_ready !== 1'b0 || lp_rsp_valid !== 1'b0 || lp_adv_valid !== 1'b0)
          fail($sformatf("local port active after clk_core edge %0d, at which the core reset asserts", assert_edge));
      end else if (edge_count >= 4 && clk_half_out === 1'b0) begin
        assert_edge = edge_count;
      end
    end
  endtask

  // Release: edge A is the second clk_core edge after rst_core_n rises, clk_half rises at
  // A+3, A+5 and so on, and lp_req_ready first rises at edge 2061.
  localparam int READY_EDGE = 2061;

  task automatic check_reset_release();
    realtime released;
    bit ready_found;
    released = $realtime;
    ready_found = 0;
    if (shift_window)
      return;
    for (int edge_count = 1; edge_count <= READY_EDGE + 8; edge_count++) begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b1 || core_release != released || scan_mode)
        return;
      if (edge_count >= 5 && (clk_half_out === 1'b0) != (edge_count % 2 == 1)) begin
        fail($sformatf("clk_half_out %s at clk_core edge %0d after the core reset release",
                       clk_half_out === 1'b0 ? "rises" : "does not rise", edge_count));
        return;
      end
      if (lp_req_ready === 1'b1) begin
        if (edge_count - 1 != READY_EDGE)
          fail($sformatf("lp_req_ready first rose at clk_core edge %0d after the core reset release, expected %0d",
                         edge_count - 1, READY_EDGE));
        ready_found = 1;
        break;
      end
    end
    if (!ready_found)
      fail($sformatf("lp_req_ready still low %0d clk_core edges after the core reset release", READY_EDGE + 7));
  endtask

  always @(posedge rst_core_n)
    if (reset_edges_exact)
      check_reset_release();

  // RESETS
  task automatic core_reset(input int cycles, input real offset = 0.0, input bit half_aligned = 0);
    int edges;
    real fraction;
    if (half_aligned)
      @(posedge clk_half_out);
    else
      @(posedge clk_core);
    #(offset);
    rst_core_n = 0;
    core_fall = $realtime;
    rx_uncertain = 0;
    rx_open[0] = 0;
    rx_open[1] = 0;
    fraction = offset / period - $floor(offset / period);
    reset_edges_exact = fraction > 0.05 && fraction < 0.95;
    if (reset_edges_exact)
      fork
        check_reset_assert();
      join_none
    if (verbose)
      $display("%.1f ns core reset for %0d cycles", $realtime, cycles);
    edges = half_edges;
    model.reset_window = 1;
    remote.check_tx = 0;
    remote.link_down[0] = 1;
    remote.link_down[1] = 1;
    remote.clear_decode();
    requests.delete();
    presenting = 0;
    waiting_advance = 0;
    lp_req_valid = 0;
    gen_cycle = 8'd0;
    tags_pushed = 0;
    rsp_stalled = 0;

    // Transfers in the first cycles still belong to the accesses from before the reset.
    #(8 * period);
    core_held = 1;
    model.core_reset($realtime);
    latency_reset();
    #((cycles - 8) * period);
    if (port_check && half_edges - edges < cycles / 2 - 3)
      fail($sformatf("clk_half_out gave %0d edges during a core reset of %0d cycles", half_edges - edges, cycles));
    core_held = 0;
    rst_core_n = 1;
    core_release = $realtime;
    ready_seen = 0;
    need_resync = 1;
  endtask

  // Checks come back some cycles after a core reset ends.
  always @(posedge rst_core_n) begin
    realtime released;
    released = $realtime;
    #(40 * period);
    if (rst_core_n && core_release == released) begin
      model.reset_window = 0;
      remote.clear_decode();
      remote.check_tx = 1;
      remote.link_down[0] = rx_in_reset[0];
      remote.link_down[1] = rx_in_reset[1];
    end
  end

  task automatic rx_reset(input int link, input int cycles, input real offset = 0.0);
    @(posedge clk_core);
    #(offset);
    rx_reset_now(link, cycles);
  endtask

  task automatic rx_reset_now(input int link, input int cycles);
    real length;
    length = cycles * (rx_period[link] > period ? rx_period[link] : period);
    rx_in_reset[link] = 1;
    remote.link_reset(link, (RECEIVE_LATENCY_MAX + 4) * period);
    link_reset_fall[link] = $realtime;
    rx_open[link] = 0;
    if (link == 0)
      rst_rx0_n = 0;
    else
      rst_rx1_n = 0;
    #(length);
    if (link == 0)
      rst_rx0_n = 1;
    else
      rst_rx1_n = 1;
    link_reset_rise[link] = $realtime;
  endtask

  // A link's responses count again some cycles after its reset ends.
  task automatic link_up(input int link);
    realtime released;
    released = $realtime;
    #(40 * period);
    if ((link == 0 ? rst_rx0_n : rst_rx1_n) !== 1'b1)
      return;
    rx_in_reset[link] = 0;
    if (rst_core_n && !model.reset_window)
      remote.link_down[link] = 0;
  endtask

  always @(posedge rst_rx0_n)
    link_up(0);

  always @(posedge rst_rx1_n)
    link_up(1);

  task automatic ring_reset(input int cycles);
    @(posedge clk_ring);
    #2.0;
    rst_ring_n = 0;
    #(cycles * 20.0);
    rst_ring_n = 1;
  endtask

  // All resets from time zero: at their minimum lengths with random inputs meanwhile when
  // random_start is set, else held 100 ns together. The integration notes keep rst_core_n low
  // until rst_ring_n has been low for its minimum time, since a random ring state could
  // otherwise write a register, so at power-up the core reset outlasts its minimum.
  task automatic power_up(input bit random_start);
    real core_length;
    real rx_length;
    real ring_length;
    rx_length = random_start ? RX_RESET_MIN * 1.0001 * period + 2.0 * period : 100.0;
    ring_length = random_start ? RING_RESET_MIN * 20.0 + 1.0 : 100.0;
    core_length = random_start ? ring_length + 1.0 : 100.0;
    rx_in_reset[0] = 1;
    rx_in_reset[1] = 1;
    model.core_reset(0.0);
    model.reset_window = 1;
    remote.link_down[0] = 1;
    remote.link_down[1] = 1;
    random_inputs = random_start;
    remote.scramble = random_start;
    ring.scramble = random_start;
    core_fall = 0.0;
    ring_fall = 0.0;
    latency_reset();
    reset_edges_exact = 1;
    clocks_on = 1;
    fork
      begin
        #(8 * period);
        core_held = 1;
        port_check = 1;
        #(core_length - 8 * period);
        core_held = 0;
        random_inputs = 0;
        lp_req_valid = 0;
        rst_core_n = 1;
        core_release = $realtime;
        ready_seen = 0;
        need_resync = 1;
      end
      begin
        #(rx_length - 2.0 * period);
        remote.scramble = 0;
        #(2.0 * period);
        rst_rx0_n = 1;
        rst_rx1_n = 1;
      end
      begin
        #(ring_length - 1.0);
        ring.scramble = 0;
        #1.0;
        rst_ring_n = 1;
        #(8 * 20.0);
        ring.check_enable = 1;
      end
    join
  endtask

  // REGISTERS OVER THE RING
  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    ring.write_reg(0, address, value);
    wait_cycles(40);
    model.write_register(address, value);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring.read_reg(0, address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic reg_writes(input logic [7:0] addresses[$], input logic [31:0] values[$], input int gap);
    ring.burst_write(addresses, values, gap);
    wait_cycles(40);
    foreach (addresses[i])
      model.write_register(addresses[i], values[i]);
  endtask

  // Route entries of the bench: index, address byte [39:32], chip, links.
  function automatic logic [31:0] route_control(input logic [5:0] chip, input logic [1:0] links, input bit valid);
    return {18'd0, chip, 5'd0, links, valid};
  endfunction

  task automatic program_routes(input int indexes[$]);
    bit in_drain;
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    logic [7:0] high;
    logic [5:0] chip;
    logic [1:0] links;
    foreach (indexes[i]) begin
      case (indexes[i])
        0: begin high = 8'h00; chip = 6'd1; links = 2'b11; end
        1: begin high = 8'h01; chip = 6'd2; links = 2'b01; end
        2: begin high = 8'h02; chip = 6'd3; links = 2'b10; end
        3: begin high = 8'h03; chip = 6'd4; links = 2'b11; end
        4: begin high = 8'h04; chip = 6'd5; links = 2'b11; end
        5: begin high = 8'h06; chip = 6'd7; links = 2'b00; end
        default: begin high = 8'h00; chip = 6'd6; links = 2'b11; end
      endcase
      addresses.push_back(8'(8 * indexes[i] + 1));
      values.push_back({24'd0, high});
      addresses.push_back(8'(8 * indexes[i] + 2));
      values.push_back(32'hFFFF_FFFF);
      addresses.push_back(8'(8 * indexes[i] + 3));
      values.push_back({24'd0, indexes[i] == 6 ? 8'h0F : high});
      addresses.push_back(8'(8 * indexes[i] + 4));
      values.push_back(route_control(chip, links, 1'b1));
    end
    in_drain = !ready_seen && requests.size() + presenting > 0;
    reg_writes(addresses, values, 4);
    if (in_drain && ready_seen)
      fail("bench: route writes outlasted the drain window while an access waited");
  endtask

  // Waits for the drain window after a core reset to end.
  task automatic wait_drain();
    while (!ready_seen)
      wait_cycles(4);
    wait_cycles(4);
  endtask

  // Route 0 is written within the drain window, route 3 once the first access has gone.
  task automatic restore_routes();
    program_routes('{0});
    wait_drain();
    program_routes('{3});
  endtask

  // RUN END
  task automatic compare_memory();
    logic [42:0] key;
    int mismatches;
    mismatches = 0;
    if (model.mem.first(key))
      do begin
        if (remote.mem_read(key) !== model.mem[key]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("remote word chip %0d waddr %h holds %h, expected %h", key[42:37], key[36:0],
                           remote.mem_read(key), model.mem[key]));
        end
      end while (model.mem.next(key));
    if (remote.mem.first(key))
      do begin
        if (!model.mem.exists(key) && remote.mem[key] !== memory_init(key)) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("remote word chip %0d waddr %h was written unexpectedly", key[42:37], key[36:0]));
        end
      end while (remote.mem.next(key));
  endtask

  // A run that the simulator ends early, as at the first error of the RTL's own checks when
  // it is told to stop there, is a failed run.
  bit finished = 0;

  task automatic finish_run();
    model.final_check();
    compare_memory();
    $display("accepted %0d, responses %0d, advances %0d, requests at remote %0d, responses sent %0d, ring frames %0d repeated %0d",
             accepted_total, responses_total, advances_total, remote.requests, remote.responses, ring.frames_sent,
             ring.repeats);
    $display("header latency checked on %0d accesses, worst %0d clk_core cycles; advance latency checked %0d times, worst %.1f",
             model.header_checked, model.header_worst, model.advance_checked, model.advance_worst);
    $display("uncontended headers %0d, advances after an answer %0d, advances after a CLOSE %0d", header_count,
             advance_count, close_count);
    if (header_count == 0 || advance_count == 0 || close_count == 0)
      fail("a latency budget was never measured in this run");
    $display("FIGURE latency_request_cycles %0d", header_last_worst);
    $display("FIGURE latency_request_first_word_cycles %0d", header_first_worst);
    $display("FIGURE latency_advance_cycles %0d", advance_worst);
    $display("FIGURE latency_advance_pins_cycles %0d", advance_pins_worst);
    $display("FIGURE latency_close_advance_cycles %0d", close_worst);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endtask

  final
    if (!finished)
      $display("BENCH FAIL");

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #1000.0;
      if ($realtime > time_limit) begin
        fail($sformatf("watchdog: run longer than %.0f ns", time_limit));
        finish_run();
      end
      if (total_errors() > 60) begin
        $display("too many errors, run stopped");
        finish_run();
      end
    end
  end

  // SELF CHECK OF THE BENCH'S OWN CODING
  task automatic check_bench_coding();
    if (crc32(96'h1028007fe000000001000000) !== 32'hb0fa85a4 || crc32(96'h802800000123456789abcdef) !== 32'h0da960df
        || crc32(96'd0) !== 32'h099c5421)
      fail("bench CRC-32 disagrees with the specification's examples");
    if (bank_of(40'h8) != 3'd1 || bank_of(40'h40) != 3'd1 || bank_of(40'h48) != 3'd0
        || bank_of(40'hFF_FFFF_FFF8) != 3'd1)
      fail("bench bank fold disagrees with the specification's examples");
  endtask

  // Standard start: reset, routes written during the drain window.
  task automatic start(input int routes[$], input bit random_start = 0);
    power_up(random_start);
    program_routes(routes);
    wait_drain();
    latency_probes(routes);
  endtask

  // Single accesses on the two-link route and on each one-link route of the run: a read
  // whose CLOSE follows at once, then a write whose CLOSE waits until it is done.
  // A unit started from random registers can send a flit before its reset takes hold, and the
  // remote's answer to it spoils the first design cycle. Runs whose later traffic may hold no
  // lone answer therefore call this again with route 0 once start() has closed that cycle.
  task automatic latency_probes(input int routes[$]);
    logic [7:0] spaces[$];
    spaces.push_back(8'h00);
    foreach (routes[i])
      if (routes[i] == 1 || routes[i] == 2)
        spaces.push_back(8'(routes[i]));
    foreach (spaces[i]) begin
      push_read(fresh_address(spaces[i]));
      close_and_wait();
      push_write(fresh_address(spaces[i]));
      wait_quiet();
      close_and_wait();
    end
  endtask

  // Remote time for a round trip of 10 ns per scoreboard entry, so that adjacent pairs
  // leave margin below the bank limit of 16 ns per entry.
  function automatic real full_rate_delay();
    real delay;
    if ($value$plusargs("remote_delay_ns=%f", delay))
      return delay;
    return 10.0 * SB_ENTRIES * period - 20.0 * period;
  endfunction

  // WORKLOAD AND CLOCK DRIFT
  function automatic void workload_regions();
    regions.delete();
    add_region(40'h00_1000_0000, 32768);
    add_region(40'h00_2340_0000, 32768);
    add_region(40'h03_0000_8000, 32768);
    add_region(40'h03_7FF0_0000, 32768);
  endfunction

  task automatic test_workload(input int count, input string figure);
    int permille;
    int beyond;
    start('{0, 3});
    remote.delay_min = full_rate_delay();
    remote.delay_max = remote.delay_min;
    workload_regions();

    // single accesses, so the header latency is measured without contention
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0)
        push_read(next_address());
      else
        push_write(next_address());
      wait_quiet();
    end

    traffic(count, 500, 100, 2000);
    wait_accepted(100);
    start_measure();
    wait_sent();
    permille = stop_measure();
    close_and_wait();
    $display("FIGURE %s %0d", figure, permille);
    if (figure == "accept_permille" && permille < 1000)
      fail($sformatf("accepted %0d per 1000 offered clk_half cycles, goal 1000", permille));

    // a round trip three times the scoreboard limit, recorded only
    if (figure == "accept_permille") begin
      remote.delay_min = 48.0 * SB_ENTRIES * period - 17.0 * period;
      remote.delay_max = remote.delay_min;
      traffic(600, 500, 100, 0);
      wait_accepted(50);
      start_measure();
      wait_sent();
      beyond = stop_measure();
      close_and_wait();
      $display("FIGURE accept_permille_beyond %0d", beyond);
    end
  endtask

  task automatic test_ppm(input real ratio);
    rx_period[0] = ratio * period;
    rx_period[1] = ratio * period;
    remote.rx_period[0] = rx_period[0];
    remote.rx_period[1] = rx_period[1];
    remote.answer_link = 2;
    test_workload(10000, "accept_permille_ppm");
  endtask

  // RATES
  task automatic measure_phase(input int count, input int read_permille, output int permille);
    traffic(count, read_permille, 0, 0);
    wait_accepted(100);
    start_measure();
    wait_sent();
    permille = stop_measure();
    close_and_wait();
  endtask

  // Successors whose tags all fall in one OST bank are released together under full-rate traffic.
  task automatic one_bank_sends(output int permille);
    int count;
    logic [39:0] heads[$];
    count = 8 * (SB_ENTRIES / 2 - 1);
    remote.delay_min = 20.0 * period;
    remote.delay_max = remote.delay_min;
    remote.hold = 1;
    for (int j = 0; j < count; j++) begin
      heads.push_back(fresh_address(8'h00, j % 8));
      push_read(heads[j]);
    end
    while (remote.parked.size() < count)
      wait_cycles(4);
    remote.hold = 0;
    for (int j = 0; j < count; j++) begin
      while (tags_pushed % 4 != 0)
        push_read(40'h20_0000_0000 + 40'(fresh_count++) * 40'd64);
      push_write(heads[j]);
    end
    wait_sent();
    traffic(600, 500, 0, 0);
    wait_accepted(60);
    start_measure();
    remote.release_held($realtime);
    wait_sent();
    permille = stop_measure();
    close_and_wait();
  endtask

  // LINK TURNS
  // Sends (successors and re-sends) and new accesses take turns on a link when both wait.
  // Three groups of one kind in a row at the pins fail when the other kind has been waiting
  // since before the first of the three. An access waits once it was accepted TURN_WAIT
  // cycles before, which covers a full TX queue and the issue pipeline, and a successor once
  // its predecessor's answer was captured that long before.
  localparam int TURN_WAIT = 40;
  bit turn_check = 0;
  int turn_first = 0;
  bit turn_kind [2];
  int turn_length [2];
  realtime turn_times [2][3];              // header times of the last three groups, newest first

  function automatic bit access_waiting(input int link, input realtime earlier);
    for (int s = turn_first; s < model.acc.size(); s++) begin
      if (model.acc[s].epoch != model.epoch || model.acc[s].failed || model.acc[s].sends > 0
          || model.acc[s].prev >= 0 || int'(model.acc[s].links[1]) != link || model.acc[s].links == 2'b11)
        continue;
      if (model.acc[s].accept_time < earlier)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit send_waiting(input int link, input realtime earlier);
    int p;
    for (int s = turn_first; s < model.acc.size(); s++) begin
      if (model.acc[s].epoch != model.epoch || model.acc[s].failed || model.acc[s].sends > 0
          || model.acc[s].prev < 0 || int'(model.acc[s].links[1]) != link || model.acc[s].links == 2'b11)
        continue;
      p = model.acc[s].prev;
      if (model.acc[p].answered >= 0.0 && model.acc[p].answered < earlier)
        return 1;
    end
    return 0;
  endfunction

  // Successors released in ascending tag order within one send candidate group (tag[1:0]) must
  // leave in that order, since each group's candidate is its lowest pending tag. An OST bank
  // serves two groups, so the order holds only within a group.
  bit order_check = 0;
  int order_last = -1;

  function automatic void link_turn(input int link, input int s, input bit is_send, input realtime now);
    realtime earlier;
    if (order_check && is_send && model.acc[s].sends == 1 && s >= turn_first) begin
      if (int'(model.acc[s].tag) < order_last)
        fail($sformatf("successor tag %0d sent after tag %0d of the same candidate group", model.acc[s].tag,
                       order_last));
      order_last = int'(model.acc[s].tag);
    end
    if (turn_length[link] > 0 && turn_kind[link] == is_send)
      turn_length[link]++;
    else begin
      turn_kind[link] = is_send;
      turn_length[link] = 1;
    end
    turn_times[link][2] = turn_times[link][1];
    turn_times[link][1] = turn_times[link][0];
    turn_times[link][0] = now;
    if (turn_length[link] < 3)
      return;
    earlier = turn_times[link][2] - TURN_WAIT * period;
    if (is_send && access_waiting(link, earlier))
      fail($sformatf("link %0d: %0d sends in a row, up to tag %0d, while a new access waited", link,
                     turn_length[link], model.acc[s].tag));
    if (!is_send && send_waiting(link, earlier))
      fail($sformatf("link %0d: %0d new accesses in a row, up to tag %0d, while a released successor waited",
                     link, turn_length[link], model.acc[s].tag));
  endfunction

  // Successor writes released in a burst on a one-link route while new writes queue for it.
  task automatic link_turns(input int link);
    logic [39:0] heads[$];
    logic [7:0] space;
    space = link == 0 ? 8'h01 : 8'h02;
    remote.delay_min = 20.0 * period;
    remote.delay_max = 30.0 * period;
    turn_first = model.acc.size();
    turn_length[0] = 0;
    turn_length[1] = 0;
    turn_check = 1;
    remote.hold = 1;
    for (int j = 0; j < 16; j++) begin
      heads.push_back(fresh_address(space, j % 8));
      push_write(heads[j]);
    end
    while (remote.parked.size() < 16)
      wait_cycles(4);
    foreach (heads[j])
      push_write(heads[j]);
    for (int j = 0; j < 150; j++)
      push_write(fresh_address(space));
    wait_accepted(40);
    remote.release_held($realtime);
    close_and_wait();
    turn_check = 0;
  endtask

  // Heads on tags 112 to 127 answered late and in order, successor writes on tags 128 to 188
  // in candidate group 0, so that several successors of one group are pending at once.
  task automatic lowest_first_sends();
    logic [39:0] heads[$];
    remote.delay_min = 20.0 * period;
    remote.delay_max = remote.delay_min;
    while (tags_pushed % 512 != 112)
      push_read(fresh_address(8'h00));
    wait_quiet();
    turn_first = model.acc.size();
    turn_length[0] = 0;
    turn_length[1] = 0;
    order_last = -1;
    order_check = 1;
    turn_check = 1;
    remote.chip_delay[2] = 300.0 * period;
    for (int j = 0; j < 16; j++) begin
      heads.push_back(fresh_address(8'h01, j % 8));
      push_read(heads[j]);
    end
    for (int j = 0; j < 16; j++) begin
      push_write(heads[j]);
      for (int k = 0; k < 3; k++)
        push_read(fresh_address(8'h00));
    end
    close_and_wait();
    remote.chip_delay[2] = -1.0;
    order_check = 0;
    turn_check = 0;
  endtask

  task automatic test_rates();
    int two_link;
    int one_link_writes;
    int one_link_mix;
    int one_bank;
    start('{0, 1});
    remote.delay_min = full_rate_delay();
    remote.delay_max = remote.delay_min;

    regions.delete();
    add_region(40'h00_1000_0000, 8192);
    add_region(40'h00_5550_0000, 8192);
    measure_phase(3000, 0, two_link);

    regions.delete();
    add_region(40'h01_1000_0000, 8192);
    measure_phase(1500, 0, one_link_writes);
    measure_phase(1500, 500, one_link_mix);

    regions.delete();
    add_region(40'h00_1000_0000, 8192);
    one_bank_sends(one_bank);

    $display("two-link writes %0d, one-link writes %0d, one-link half writes %0d, one OST bank %0d permille",
             two_link, one_link_writes, one_link_mix, one_bank);
    $display("FIGURE accept_permille_twolink_writes %0d", two_link);
    $display("FIGURE accept_permille_onelink %0d", one_link_writes < one_link_mix ? one_link_writes : one_link_mix);
    $display("FIGURE accept_permille_onebank %0d", one_bank);
    if (two_link < 1000)
      fail($sformatf("writes on a two-link route accepted at %0d permille, expected 1000", two_link));
    if (one_bank < 1000)
      fail($sformatf("successor sends in one OST bank cut acceptance to %0d permille", one_bank));

    program_routes('{2});
    link_turns(0);
    link_turns(1);
    lowest_first_sends();
  endtask

  // BANK LOAD
  // The OST banks interleave on tag[0]. Tags are allocated and retired in order, so at full rate
  // each bank takes every second allocate and retire, and the sends of even tags all read bank 0.
  // Each round loses the first answer of one even tag and holds the answers of 15 heads whose
  // successors take even tags. Full-rate traffic starts 500 cycles before the lost answer's
  // timeout, so the head stalls retirement and more than 256 tags are in flight when it is sent
  // again, enough for two live tags to share a row if the row is taken from the wrong bits. The
  // heads are answered 40 cycles before the timeout, so that their successors, the re-send, the
  // allocates and the retire backlog all meet in bank 0.
  localparam int LOAD_ROUNDS = 4;
  localparam int LOAD_HEADS = 15;
  localparam int LOAD_LEAD = 500;
  localparam int LOAD_RELEASE_LEAD = 40;
  localparam int LOAD_COUNT = 1200;
  localparam int LOAD_WARM_UP = 600;

  int load_offered = 0;
  int load_accepted = 0;

  // A burst into one OST bank leaves at one send in 4 cycles, and stops for at most 10 cycles
  // while the request queue drains. The bench sees each send at the TX pins, behind the link's
  // TX queue (8 flits, 16 cycles) and a new write that takes its turn (4 cycles). Two sends k
  // apart must therefore leave the pins within 4k + 10 + 20 cycles, which allows one drain
  // between them.
  localparam int LOAD_SEND_GAP = 4;
  localparam int LOAD_DRAIN_MAX = 10;
  localparam int LOAD_TX_WAIT = 20;

  // No route covers this space, so the access takes a tag and is never sent.
  function automatic void push_tag_filler();
    push_read(40'h20_0000_0000 + 40'(fresh_count++) * 40'd64);
  endfunction

  // A retire takes the requester, and whether a response is due, from OST word A alone, so a
  // word A lost or read from the wrong row shows here before the model's own mismatch.
  function automatic void load_response(input logic [63:0] data, input logic [5:0] requester,
                                        input logic [1:0] status);
    int s;
    int next;
    if (model.expected_responses.size() == 0)
      return;
    s = model.expected_responses[0];
    if (data === model.acc[s].rsp_data && status === model.acc[s].status && requester !== model.acc[s].requester)
      fail($sformatf("%s tag %0d retired with requester %0d, accepted from %0d, so its retire read another access's OST word A",
                     op_name(model.acc[s].op), model.acc[s].tag, requester, model.acc[s].requester));
    if (model.expected_responses.size() < 2)
      return;
    next = model.expected_responses[1];
    if (data === model.acc[next].rsp_data && status === model.acc[next].status && data !== model.acc[s].rsp_data)
      fail($sformatf("%s tag %0d retired without its response, so its retire read another access's OST word A",
                     op_name(model.acc[s].op), model.acc[s].tag));
  endfunction

  // Every pair of sends of the round into OST bank 0 is held to the rate, so that a slow
  // stretch shows even where the rest of the burst is fast.
  function automatic void load_send_rate(input int round, input int sends[$]);
    realtime times[$];
    int cycles[$];
    int gaps [int];
    int longest;
    int worst;
    int worst_first;
    int worst_last;
    int excess;
    string histogram;
    if (sends.size() < 2) begin
      fail($sformatf("bench: bank load round %0d has %0d sends into OST bank 0", round, sends.size()));
      return;
    end
    foreach (sends[i])
      times.push_back(model.acc[sends[i]].last_send);
    times.sort();
    foreach (times[i])
      cycles.push_back($rtoi((times[i] - times[0]) / period + 0.5));
    longest = 0;
    worst = -1000000;
    worst_first = 0;
    worst_last = 0;
    for (int k = 1; k < cycles.size(); k++) begin
      if (gaps.exists(cycles[k] - cycles[k - 1]))
        gaps[cycles[k] - cycles[k - 1]]++;
      else
        gaps[cycles[k] - cycles[k - 1]] = 1;
      if (cycles[k] - cycles[k - 1] > longest)
        longest = cycles[k] - cycles[k - 1];
      for (int j = 0; j < k; j++) begin
        excess = cycles[k] - cycles[j] - LOAD_SEND_GAP * (k - j);
        if (excess > worst) begin
          worst = excess;
          worst_first = j;
          worst_last = k;
        end
      end
    end
    histogram = "";
    foreach (gaps[gap])
      histogram = {histogram, $sformatf(" %0d:%0d", gap, gaps[gap])};
    $display("bank load round %0d sends into OST bank 0: %0d within %0d cycles at the TX pins, gaps (cycles:count)%s, longest %0d, at most %0d cycles behind one send in %0d",
             round, cycles.size(), cycles[cycles.size() - 1], histogram, longest, worst, LOAD_SEND_GAP);
    if (worst > LOAD_DRAIN_MAX + LOAD_TX_WAIT)
      fail($sformatf("bank load round %0d: sends %0d to %0d into OST bank 0 left the TX pins %0d cycles apart, %0d behind one send in %0d cycles, limit %0d",
                     round, worst_first + 1, worst_last + 1, cycles[worst_last] - cycles[worst_first], worst,
                     LOAD_SEND_GAP, LOAD_DRAIN_MAX + LOAD_TX_WAIT));
  endfunction

  task automatic bank_load_round(input int round);
    int first;
    int first_tags;
    int lost;
    int s;
    int successors[$];
    int groups [4];
    int bank_sends[$];
    int peak;
    int permille;
    int earliest;
    int latest;
    bit write;
    logic [39:0] heads[$];
    realtime first_send;
    realtime expiry;
    realtime window_start;
    realtime window_end;

    wait_quiet();
    remote.delay_min = 20.0 * period;
    remote.delay_max = remote.delay_min;
    first = model.acc.size();
    first_tags = tags_pushed;
    for (int g = 0; g < 4; g++)
      groups[g] = 0;

    // access whose first answer is lost, in candidate group 0 or 2
    while (tags_pushed % 4 != 2 * (round % 2))
      push_tag_filler();
    lost = first + tags_pushed - first_tags;
    write = round >= LOAD_ROUNDS / 2;
    remote.drop_response_next = 1;
    remote.hold = 1;
    if (write)
      push_write(fresh_address(8'h00, round % 8));
    else
      push_read(fresh_address(8'h00, round % 8));

    // heads, two in each scoreboard bank with the lost answer's access counted
    for (int j = 0; j < LOAD_HEADS; j++) begin
      heads.push_back(fresh_address(8'h00, (round + 1 + j) % 8));
      push_read(heads[j]);
    end
    while (remote.parked.size() < LOAD_HEADS)
      wait_cycles(4);
    remote.hold = 0;
    if (model.acc[lost].faults != 1)
      fail($sformatf("bench: the first answer of tag %0d was not the one lost", model.acc[lost].tag));

    // successors on even tags
    for (int j = 0; j < LOAD_HEADS; j++) begin
      while (tags_pushed % 2 != 0)
        push_tag_filler();
      successors.push_back(first + tags_pushed - first_tags);
      if (j % 2 == 0)
        push_write(heads[j]);
      else
        push_read(heads[j]);
    end
    wait_sent();
    while (model.acc[lost].sends == 0)
      @(posedge clk_core);
    first_send = model.acc[lost].last_send;
    expiry = first_send + (model.timeout_cycles() - COUNT_START_EDGES) * period;

    // full rate across the timeout
    wait_until(expiry - LOAD_LEAD * period);
    traffic(LOAD_COUNT, 500, 0, 0);
    wait_accepted(20);
    start_measure();
    window_start = $realtime;
    peak = 0;
    while (requests.size() > 0 || presenting) begin
      if (remote.parked.size() > 0 && $realtime >= expiry - LOAD_RELEASE_LEAD * period)
        remote.release_held($realtime);
      if (model.in_flight() > peak)
        peak = model.in_flight();
      wait_cycles(2);
    end
    load_offered += offered_cycles;
    load_accepted += accepted_cycles;
    permille = stop_measure();
    window_end = $realtime;
    push_close();
    wait_quiet();

    // each successor once and the lost answer's access twice, inside the window
    if (model.acc[lost].sends != 2)
      fail($sformatf("tag %0d, whose first answer was lost, was sent %0d times, expected twice", model.acc[lost].tag,
                     model.acc[lost].sends));
    else if (model.acc[lost].last_send < window_start || model.acc[lost].last_send > window_end)
      fail($sformatf("bench: re-send of tag %0d outside the full-rate window", model.acc[lost].tag));
    earliest = 1000000;
    latest = -1000000;
    foreach (successors[i]) begin
      s = successors[i];
      if (model.acc[s].prev < 0 || model.acc[s].tag[0] != 1'b0)
        fail($sformatf("bench: tag %0d is no successor on an even tag", model.acc[s].tag));
      groups[model.acc[s].tag[1:0]]++;
      if (model.acc[s].sends != 1) begin
        fail($sformatf("successor tag %0d was sent %0d times, expected once", model.acc[s].tag, model.acc[s].sends));
        continue;
      end
      if (model.acc[s].last_send < window_start || model.acc[s].last_send > window_end)
        fail($sformatf("bench: successor tag %0d sent outside the full-rate window", model.acc[s].tag));
      if ($rtoi((model.acc[s].last_send - expiry) / period) < earliest)
        earliest = $rtoi((model.acc[s].last_send - expiry) / period);
      if ($rtoi((model.acc[s].last_send - expiry) / period) > latest)
        latest = $rtoi((model.acc[s].last_send - expiry) / period);
    end
    if (groups[0] == 0 || groups[2] == 0)
      fail($sformatf("bench: successors in candidate groups 0 and 2 number %0d and %0d", groups[0], groups[2]));
    if (peak <= 256)
      fail($sformatf("bench: at most %0d tags in flight around the re-send, the run needs more than 256", peak));
    $display("bank load round %0d: %s tag %0d sent again %0d cycles after its send, successors on tags %0d to %0d sent %0d to %0d cycles from the timeout, up to %0d tags in flight, %0d permille",
             round, op_name(model.acc[lost].op), model.acc[lost].tag,
             $rtoi((model.acc[lost].last_send - first_send) / period), model.acc[successors[0]].tag,
             model.acc[successors[LOAD_HEADS - 1]].tag, earliest, latest, peak, permille);

    // the re-send and each successor sent once, all on even tags
    bank_sends = {};
    foreach (successors[i])
      if (model.acc[successors[i]].sends == 1 && model.acc[successors[i]].tag[0] == 1'b0)
        bank_sends.push_back(successors[i]);
    if (model.acc[lost].sends == 2 && model.acc[lost].tag[0] == 1'b0)
      bank_sends.push_back(lost);
    load_send_rate(round, bank_sends);
  endtask

  task automatic test_bank_load();
    int permille;
    start('{0, 3});
    workload_regions();
    load_watch = 1;

    // Every OST row is written once first, so that a lost write leaves an older access's word
    // behind, which the checks can name, and not an unknown one.
    remote.delay_min = 20.0 * period;
    remote.delay_max = remote.delay_min;
    traffic(LOAD_WARM_UP, 500, 0, 0);
    push_close();

    for (int round = 0; round < LOAD_ROUNDS; round++)
      bank_load_round(round);

    // single accesses after the load
    remote.delay_min = full_rate_delay();
    remote.delay_max = remote.delay_min;
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0)
        push_read(next_address());
      else
        push_write(next_address());
      wait_quiet();
    end
    close_and_wait();
    check_counters();

    permille = load_offered == 0 ? 0 : int'((longint'(load_accepted) * 1000) / load_offered);
    $display("FIGURE accept_permille_bank_load %0d", permille);
    if (permille < 1000)
      fail($sformatf("accepted %0d per 1000 offered clk_half cycles with the sends in one OST bank, goal 1000",
                     permille));
  endtask

  // CHAINS
  // Each chain is k adjacent accesses to one word that no other chain uses, so a bank holds
  // few pending addresses and only the sends of the held accesses can slow acceptance. The
  // chains visit the scoreboard banks in turn, and every access takes a random byte of its word.
  // The rate that a slow send path leaves depends on where the round trip falls against the
  // sends, so every case runs at two remote delays and its figure is the lower one.
  localparam int CHAIN_ACCESSES = 3000;

  task automatic chain_case(input string text, input int length, input int write_permille, input real delay,
                            output int permille);
    int first;
    int chain;
    int peak_flight;
    int peak_bank;
    int held;
    int offered;
    logic [39:0] word;
    logic [39:0] addr;

    remote.delay_min = delay;
    remote.delay_max = delay;
    first = model.acc.size();
    chain = 0;
    for (int n = 0; n < CHAIN_ACCESSES; n++) begin
      if (n % length == 0) begin
        word = fresh_address(8'h00, chain % 8);
        chain++;
      end
      addr = {word[39:3], 3'(random32())};
      if (chance(write_permille))
        push_write(addr);
      else
        push_read(addr);
    end

    start_measure();
    peak_flight = 0;
    peak_bank = 0;
    while (requests.size() > 0 || presenting) begin
      wait_cycles(8);
      if (model.in_flight() > peak_flight)
        peak_flight = model.in_flight();
      if (fullest_bank($realtime) > peak_bank)
        peak_bank = fullest_bank($realtime);
    end
    offered = offered_cycles;
    permille = stop_measure();
    wait_quiet();

    // every access sent once, and each but the first of its chain held
    held = 0;
    for (int s = first; s < model.acc.size(); s++) begin
      if (model.acc[s].sends != 1)
        fail($sformatf("%s: %s tag %0d was sent %0d times, expected once", text, op_name(model.acc[s].op),
                       model.acc[s].tag, model.acc[s].sends));
      if (model.acc[s].prev >= 0)
        held++;
    end
    if (model.acc.size() - first != CHAIN_ACCESSES || held != CHAIN_ACCESSES - chain)
      fail($sformatf("bench: %s made %0d accesses with %0d held, expected %0d with %0d", text,
                     model.acc.size() - first, held, CHAIN_ACCESSES, CHAIN_ACCESSES - chain));

    $display("%s, remote %.0f ns: %0d accepted in %0d offered clk_half cycles, %0d permille, up to %0d in flight and %0d pending addresses in one bank",
             text, delay, CHAIN_ACCESSES, offered, permille, peak_flight, peak_bank);
    if (permille < 1000)
      fail($sformatf("%s, remote %.0f ns, accepted at %0d per 1000 offered clk_half cycles, goal 1000", text, delay,
                     permille));
  endtask

  // The cases share design cycle 0 and drain between them. The latency probes come last, so
  // that no CLOSE comes before the chains.
  task automatic test_chain_rate();
    string names[4] = '{"chain_3", "chain_3_writes", "chain_4", "chain_8"};
    string texts[4] = '{"chains of 3 READs", "chains of 3 with half WRITEs", "chains of 4 READs", "chains of 8 READs"};
    int lengths[4] = '{3, 3, 4, 8};
    int write_permilles[4] = '{0, 500, 0, 0};
    real delays[$];
    real delay;
    int permille;
    int lowest[4];

    delays = '{40.0, 20.0};
    if ($value$plusargs("remote_delay_ns=%f", delay))
      delays = '{delay};
    power_up(0);
    program_routes('{0});
    wait_drain();

    for (int c = 0; c < 4; c++)
      lowest[c] = 1000;
    foreach (delays[d])
      for (int c = 0; c < 4; c++) begin
        chain_case(texts[c], lengths[c], write_permilles[c], delays[d], permille);
        if (permille < lowest[c])
          lowest[c] = permille;
      end
    for (int c = 0; c < 4; c++)
      $display("FIGURE accept_permille_%s %0d", names[c], lowest[c]);

    close_and_wait();
    latency_probes('{0});
  endtask

  // ORDER
  task automatic hit_sweep();
    logic [39:0] addr;
    realtime answer_edge;
    remote.delay_min = 20.0 * period;
    remote.delay_max = remote.delay_min;
    for (int step = 0; step < 48; step++) begin
      addr = fresh_address(8'h00);
      remote.hold = 1;
      if (step % 2 == 0)
        push_write(addr);
      else
        push_read(addr);
      while (remote.parked.size() == 0)
        wait_cycles(1);

      // The predecessor's answer leaves at a fixed time and the hit is accepted at a stepped edge.
      @(posedge clk_half_out);
      answer_edge = $realtime;
      remote.release_held(answer_edge + 30.0 * period + (step % 4) * 0.5 * period);
      repeat (12 + step / 4 - 1)
        @(posedge clk_half_out);
      if (step % 2 == 0)
        push_read(addr);
      else
        push_write(addr);
      wait_quiet();
    end
    close_and_wait();
  endtask

  task automatic full_banks();
    int permille;
    remote.delay_min = 200.0 * period;
    remote.delay_max = remote.delay_min;
    for (int i = 0; i < 4 * SB_ENTRIES; i++)
      if (i % 2 == 0)
        push_read(fresh_address(8'h00, 5));
      else
        push_write(fresh_address(8'h00, 5));
    start_measure();
    wait_sent();
    permille = stop_measure();
    close_and_wait();
    if (permille >= 1000)
      fail($sformatf("%0d addresses in one bank were accepted without a stall", 4 * SB_ENTRIES));
  endtask

  task automatic full_tags();
    logic [39:0] fast[$];
    logic [31:0] value;
    int base;
    int stalled_at;
    int permille;
    reg_write(REG_TIMEOUT, 32'd20000);
    remote.chip_delay[4] = 4000.0 * period;
    remote.delay_min = 30.0 * period;
    remote.delay_max = remote.delay_min;
    for (int i = 0; i < 48; i++)
      fast.push_back(fresh_address(8'h00, i % 8));
    base = accepted_total;
    push_read(fresh_address(8'h03));
    for (int i = 0; i < 700; i++)
      if (chance(500))
        push_read(fast[i % 48]);
      else
        push_write(fast[i % 48]);
    start_measure();
    while (accepted_total < base + 512 && $realtime < time_limit)
      wait_cycles(4);
    wait_cycles(100);
    ring.read_reg(0, REG_CYCLE, value);
    if (value[25:16] != 10'd512)
      fail($sformatf("CYCLE reads %0d tags in flight while the oldest waits, expected 512", value[25:16]));
    stalled_at = accepted_total;
    wait_cycles(300);
    if (accepted_total != stalled_at || accepted_total < base + 512)
      fail($sformatf("acceptance went on to %0d accesses while the oldest of 512 waits", accepted_total - base));
    wait_sent();
    permille = stop_measure();
    close_and_wait();
    remote.chip_delay[4] = -1.0;
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Pairs on fresh addresses hold their second access, and a second round shifted by one
  // tag makes every tag index carry a held access, each of which must be released.
  task automatic held_on_every_tag();
    logic [39:0] addr;
    remote.delay_min = 20.0 * period;
    remote.delay_max = 40.0 * period;
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        push_read(fresh_address(8'h00));
      for (int pair = 0; pair < 256; pair++) begin
        addr = fresh_address(8'h00);
        if (chance(500))
          push_read(addr);
        else
          push_write(addr);
        if (chance(500))
          push_read(addr);
        else
          push_write(addr);
      end
    end
    close_and_wait();
  endtask

  task automatic test_order();
    logic [39:0] chains[$];
    logic [39:0] addr;
    start('{0, 3});
    remote.delay_min = 30.0 * period;
    remote.delay_max = 90.0 * period;
    workload_regions();

    // chains on eight addresses, interleaved and back to back
    for (int c = 0; c < 8; c++)
      chains.push_back(fresh_address(8'h00, c));
    for (int round = 0; round < 6; round++)
      foreach (chains[c])
        if (chance(500))
          push_read(chains[c]);
        else
          push_write(chains[c]);
    addr = fresh_address(8'h03);
    for (int i = 0; i < 10; i++)
      if (i % 3 == 0)
        push_read(addr);
      else
        push_write(addr);
    close_and_wait();

    hit_sweep();
    held_on_every_tag();
    full_banks();
    full_tags();

    remote.delay_min = 20.0 * period;
    remote.delay_max = 120.0 * period;
    traffic(1500, 500, 300, 500);
    close_and_wait();
  endtask

  // ERRORS
  task automatic fault_phase(input int count);
    traffic(count, 500, 50, 0);
    push_close();
    wait_quiet(40000.0);
  endtask

  task automatic check_counters();
    reg_check(REG_STAT_CRC_ERR, model.read_value(REG_STAT_CRC_ERR, 0));
    reg_check(REG_STAT_DROP, model.read_value(REG_STAT_DROP, 0));
    reg_check(REG_STAT_RESEND, model.read_value(REG_STAT_RESEND, 0));
    reg_check(REG_STAT_OVERFLOW, 32'd0);
    reg_check(REG_STAT_CLOSE_DROP, model.read_value(REG_STAT_CLOSE_DROP, 0));
  endtask

  task automatic test_errors();
    logic [39:0] addr;
    int s;
    start('{0, 1, 2, 4, 5, 6});
    remote.chip_error[5] = 1;
    remote.delay_min = 40.0 * period;
    remote.delay_max = 160.0 * period;
    regions.delete();
    add_region(40'h00_0800_0000, 4096);
    add_region(40'h01_0800_0000, 4096);
    add_region(40'h02_0800_0000, 4096);

    // status codes, lowest route index, wrong CLOSE
    push_read(40'h20_0000_0010);
    push_write(40'h7F_FFFF_FFF8);
    push_read(40'h06_0000_0100);
    push_write(40'h06_1234_5678);
    push_read(next_address(), 1);
    push_write(next_address(), 255);
    push(OP_RESERVED, next_address(), random64(), 8'hFF);
    push(OP_RESERVED, 40'h20_0000_0000, random64(), 8'hFF);
    push_read(40'h04_0000_1000);
    push_write(40'h04_0000_1000);
    push_read(40'h04_0000_1008);
    push_read(40'h05_0000_2000);
    push_write(40'h07_0000_2000);
    push_read(40'h07_0000_2000);
    push_read(40'h0F_FFFF_FFF8);
    push_read(40'h10_0000_0000);
    push_close(3);
    traffic(100, 500, 100, 0);
    push_close(250);
    traffic(50, 500, 100, 0);
    close_and_wait();

    // stale-cycle write behind a real write to the same address
    addr = fresh_address(8'h00);
    remote.hold = 1;
    push_write(addr);
    while (remote.parked.size() == 0)
      wait_cycles(2);
    push_write(addr, 1);
    push_read(addr);
    wait_sent();
    wait_cycles(100);
    remote.release_held($realtime);
    close_and_wait();

    // route misses filling one bank, then valid traffic in that bank
    for (int i = 0; i < SB_ENTRIES + 2; i++)
      push_read(to_bank(40'h20_0000_0000 + 40'(i) * 40'd64, 3'd2));
    for (int i = 0; i < SB_ENTRIES; i++)
      push_write(fresh_address(8'h00, 2));
    close_and_wait();

    // failed access at the head with the response port stalled
    ready_permille = 0;
    push_read(fresh_address(8'h00), 1);
    push_read(fresh_address(8'h00));
    wait_sent();
    wait_cycles(2 * TIMEOUT_MIN + 200);
    ready_permille = 1000;
    close_and_wait();

    // link faults, each lost flit costing one timeout
    remote.corrupt_response_next = 3;
    fault_phase(60);
    remote.drop_response_next = 3;
    fault_phase(60);
    remote.drop_request_next = 2;
    fault_phase(60);
    remote.duplicate_response_next = 4;
    fault_phase(60);
    remote.late_ns = (TIMEOUT_MIN + 700) * period;
    remote.late_response_next = 2;
    fault_phase(60);
    if (remote.injected != 14)
      fail($sformatf("remote injected %0d faults, expected 14", remote.injected));

    // responses that no access asked for
    remote.inject_response(0, {4'h5, 92'(random64())}, $realtime);
    remote.inject_response(1, response_payload(9'(tags_pushed + 200), 8'd0, 1'b0, random64()), $realtime);
    addr = fresh_address(8'h00);
    remote.hold = 1;
    push_read(addr);
    while (remote.parked.size() == 0)
      wait_cycles(2);
    s = model.acc.size() - 1;
    remote.inject_response(model.acc[s].link, response_payload(model.acc[s].tag, model.acc[s].gen ^ 8'h01, 1'b0,
                                                                ~model.acc[s].rsp_data), $realtime);
    wait_cycles(100);
    remote.release_held($realtime);
    close_and_wait();

    wait_cycles(100);
    check_counters();
    if (model.count_crc == 0 || model.count_drop == 0 || model.count_resend == 0 || model.count_close_drop == 0)
      fail("bench: a status counter is still 0 before the clear checks");

    // writes elsewhere keep every count, and a clear hits its own counter only
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(8'h7C, route_control(6'd9, 2'b01, 1'b0));
    reg_write(REG_CYCLE, 32'hFFFF_FFFF);
    reg_write(REG_STAT_OVERFLOW, 32'd0);
    reg_write(8'h87, 32'd0);
    reg_write(REG_REVISION, 32'hFFFF_FFFF);
    check_counters();
    reg_write(REG_STAT_CRC_ERR, 32'hFFFF_FFFF);
    check_counters();
    reg_write(REG_STAT_DROP, 32'd0);
    check_counters();
    reg_write(REG_STAT_RESEND, 32'd1);
    check_counters();
    reg_write(REG_STAT_CLOSE_DROP, 32'd0);
    check_counters();
  endtask

  // REMOTE AT ITS BOUND
  // The remote's delay runs from the request's last flit to the first clk_rxN edge that may
  // carry the answer. A WRITE's data flit follows its header by 2 cycles, and the edge wait and
  // the two response words add up to 3 receive periods, so a delay of the bound less 10
  // periods answers 5 to 8 periods short of the bound and never beyond it.
  localparam real BOUND_SHORTFALL = 10.0;

  function automatic void check_bound_reached(input string phase);
    $display("%s: longest remote answer %.1f ns, bound %.1f ns", phase, remote.longest_answer, REMOTE_BOUND_NS);
    if (remote.longest_answer > REMOTE_BOUND_NS)
      fail($sformatf("bench: %s remote answered after %.1f ns, beyond its bound", phase, remote.longest_answer));
    if (remote.longest_answer < REMOTE_BOUND_NS - BOUND_SHORTFALL * period)
      fail($sformatf("bench: %s remote answered within %.1f ns, short of its bound", phase, remote.longest_answer));
  endfunction

  // REPLAY
  task automatic test_replay();
    logic [39:0] addr;
    logic [39:0] other;
    int s;
    int x;
    start('{0, 3});
    remote.delay_min = 40.0 * period;
    remote.delay_max = remote.delay_min;

    // read then write of one address with the response port stalled for two timeouts
    ready_permille = 0;
    addr = fresh_address(8'h00);
    push_read(addr);
    push_write(addr);
    push_read(fresh_address(8'h03));
    wait_sent();
    wait_cycles(2 * TIMEOUT_MIN + 300);
    if (lp_rsp_valid !== 1'b1)
      fail("no response waiting while lp_rsp_ready is held low");
    ready_permille = 1000;
    close_and_wait();

    // timeout written below the minimum, remote at its bound, some write answers lost on link 0
    reg_write(REG_TIMEOUT, 32'd100);
    reg_check(REG_TIMEOUT, 32'd100);
    remote.delay_min = REMOTE_BOUND_NS - BOUND_SHORTFALL * period;
    remote.delay_max = remote.delay_min;
    remote.longest_answer = 0.0;
    remote.fault_kind = FLIT_WRITE;
    remote.fault_link = 0;
    remote.drop_response_next = 3;
    for (int i = 0; i < 48; i++) begin
      addr = fresh_address(8'h00);
      push_write(addr);
      if (i % 2 == 0)
        push_write(addr);
      else
        push_read(addr);
    end
    push_close();
    wait_quiet(40000.0);
    check_bound_reached("replay");
    remote.fault_kind = 4'd0;
    remote.fault_link = -1;
    remote.drop_response_next = 0;
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    // a duplicate that arrives after exactly one tag wrap
    remote.delay_min = 30.0 * period;
    remote.delay_max = remote.delay_min;
    addr = fresh_address(8'h00);
    remote.keep_duplicate_next = 1;
    push_read(addr);
    close_and_wait();
    x = model.acc.size() - 1;
    for (int i = 0; i < 511; i++)
      if (i % 2 == 0)
        push_read(fresh_address(8'h00));
      else
        push_read(fresh_address(8'h00), 1);
    wait_quiet();
    do
      other = fresh_address(8'h00);
    while (memory_init({6'd1, other[39:3]}) == remote.mem_read(model.acc[x].key));
    remote.hold = 1;
    push_read(other);
    while (remote.parked.size() == 0)
      wait_cycles(2);
    s = model.acc.size() - 1;
    if (model.acc[s].tag != model.acc[x].tag || model.acc[s].gen != model.acc[x].gen + 8'd1)
      fail($sformatf("bench: tag %0d gen %0d did not wrap onto the kept duplicate's tag %0d gen %0d",
                     model.acc[s].tag, model.acc[s].gen, model.acc[x].tag, model.acc[x].gen));
    remote.send_kept($realtime);
    wait_cycles(100);
    remote.release_held($realtime);
    close_and_wait();

    // answers from 8 cycles before to 10 after their own expiry
    expiry_sweep();
    check_counters();
  endtask

  // ANSWER AT THE REPLAY EXPIRY
  // A remote beyond its bound answers one access so that the ROB write falls in a chosen
  // clk_core cycle around the expiry E of its timer. E is first estimated from the access's
  // header at the pins: the count starts when the access enters its link's queue, 4 edges
  // before the last header word is sampled, and E follows by the timeout. STAT_RESEND over
  // the sweep then locates E to the cycle, since it counts from E on and not before.
  // The hand-off, the cycle in which the link takes the send slot, is found from the
  // unanswered re-sends of the calibration, which leave on an idle link. The link takes the
  // slot into its flit register, which puts word 0 on the pins two edges later (Request path,
  // edges 6 to 8). Traffic can only delay a hand-off, so a step is held to the found one in
  // both directions only where nothing else was accepted, answered or on its link nearby.
  localparam int COUNT_START_EDGES = 4;
  localparam int HANDOFF_TO_PINS_EDGES = 2;
  localparam int QUIET_ACCEPT_EDGES = 12;
  localparam int QUIET_CAPTURE_EDGES = 36;
  localparam int QUIET_WORD_EDGES = 4;
  localparam int EXPIRY_FIRST = -8;
  localparam int EXPIRY_LAST = 10;

  typedef struct {
    bit write;
    int offset;                            // ROB write less the estimated E
    int count;                             // STAT_RESEND over the step
    int resends;
    int pins;                              // word 0 of the first re-send, from the estimated E
    bit quiet;                             // nothing else near the hand-off
    bit alone;                             // no other answer captured near it
  } expiry_step_t;

  expiry_step_t expiry_steps[$];
  int expiry_handoff [2];                  // from the estimated E, by kind
  logic [31:0] resend_register = 32'd0;

  // Edge n of clk_core falls at n + 0.5 periods.
  function automatic realtime core_edge_after(input realtime moment);
    return ($floor(moment / period - 0.5 + 1.0e-6) + 1.5) * period;
  endfunction

  task automatic read_resend_count(output int increase);
    logic [31:0] value;
    ring.read_reg(0, REG_STAT_RESEND, value);
    increase = int'(value) - int'(resend_register);
    resend_register = value;
  endtask

  // Traffic in the bank on both links, denser from 60 cycles before E. A burst of writes on
  // link 1 fills its TX queue around E, so that a re-send waits in the send slot.
  task automatic expiry_traffic(input logic [2:0] bank, input realtime expiry, input bit burst);
    logic [39:0] addr;
    while ($realtime < expiry + 24.0 * period) begin
      if (burst && $realtime >= expiry - 20.0 * period) begin
        burst = 0;
        for (int i = 0; i < 16; i++)
          push_write(fresh_address(8'h02));
      end
      addr = fresh_address(chance(500) ? 8'h01 : 8'h02, chance(500) ? int'(bank) : -1);
      if (chance(500))
        push_read(addr);
      else
        push_write(addr);
      if (chance(100))
        push_write(addr);
      wait_cycles($realtime < expiry - 60.0 * period ? 32 : 6);
    end
  endtask

  // An access left unanswered is sent again one timeout after its send.
  task automatic expiry_calibrate(input bit write, output int interval, output int handoff);
    int x;
    realtime first;
    realtime expiry;
    x = model.acc.size();
    remote.timed_seq = x;
    if (write)
      push_write(fresh_address(8'h02));
    else
      push_read(fresh_address(8'h02));
    while (model.acc.size() <= x || model.acc[x].sends == 0)
      @(posedge clk_core);
    first = model.acc[x].last_send;
    model.acc[x].faults++;                 // a late answer allows one re-send
    expiry_watch = x;
    expiry_headers.delete();
    while (model.acc[x].sends < 2 && $realtime < first + (model.timeout_cycles() + 100) * period)
      @(posedge clk_core);
    expiry_watch = -1;
    interval = $rtoi((model.acc[x].last_send - first) / period + 0.5);
    handoff = 1000;
    if (model.acc[x].sends < 2)
      fail($sformatf("unanswered tag %0d not sent again within %0d clk_core cycles", model.acc[x].tag,
                     model.timeout_cycles() + 100));
    else if (expiry_headers.size() != 1 || !expiry_headers[0].idle)
      fail($sformatf("unanswered tag %0d: %0d headers of its re-send seen, idle link %0b, so no hand-off found",
                     model.acc[x].tag, expiry_headers.size(), expiry_headers.size() > 0 && expiry_headers[0].idle));
    else begin
      expiry = first + (model.timeout_cycles() - COUNT_START_EDGES) * period;
      handoff = $rtoi((expiry_headers[0].word0 - HANDOFF_TO_PINS_EDGES * period - expiry) / period + 1000.5) - 1000;
    end
    remote.send_timed($realtime);
    wait_quiet();
  endtask

  // No other access accepted or answered, and no other word on the link, in the cycles that
  // could delay the hand-off of a re-send of access x up to its ROB write.
  function automatic bit quiet_handoff(input int x, input realtime handoff, input realtime rob);
    realtime limit;
    limit = rob + QUIET_WORD_EDGES * period;
    if (expiry_headers.size() > 0 && expiry_headers[0].word0 - 0.5 * period < limit)
      limit = expiry_headers[0].word0 - 0.5 * period;
    for (int p = x + 1; p < model.acc.size(); p++)
      if (model.acc[p].accept_time > handoff - QUIET_ACCEPT_EDGES * period && model.acc[p].accept_time < rob + period)
        return 0;
    for (int p = x - 600; p < model.acc.size(); p++)
      if (p >= 0 && p != x && model.acc[p].answered > handoff - QUIET_CAPTURE_EDGES * period
          && model.acc[p].answered < rob)
        return 0;
    foreach (expiry_words[model.acc[x].link][i])
      if (expiry_words[model.acc[x].link][i] > handoff - QUIET_WORD_EDGES * period
          && expiry_words[model.acc[x].link][i] < limit)
        return 0;
    return 1;
  endfunction

  // One access, with a write and a read of its word held behind it. A stalled response port
  // keeps a read from retiring after its answer, when stall is set.
  task automatic expiry_step(input bit write, input int nominal, input bit stall, input bit traffic = 1);
    int x;
    int first;
    logic [2:0] bank;
    logic [39:0] addr;
    realtime expiry;
    realtime aim;
    realtime target;
    realtime captured;
    realtime rob;
    expiry_step_t step;

    // responses that fill the return path
    if (stall) begin
      ready_permille = 0;
      first = model.acc.size();
      for (int i = 0; i < 8; i++)
        push_read(fresh_address(8'h01));
      wait_sent();
      for (int i = first; i < first + 8; i++)
        while (model.acc.size() <= i || model.acc[i].answered < 0.0)
          wait_cycles(4);
      wait_cycles(20);
    end

    // access and its held successors
    bank = 3'(nominal);
    addr = fresh_address(8'h02, int'(bank));
    x = model.acc.size();
    remote.timed_seq = x;
    if (write)
      push_write(addr);
    else
      push_read(addr);
    push_write(addr);
    push_read(addr);
    while (model.acc.size() <= x || model.acc[x].sends == 0)
      @(posedge clk_core);
    model.acc[x].faults++;                 // a late answer allows one re-send
    expiry_watch = x;
    expiry_headers.delete();
    expiry_words[0].delete();
    expiry_words[1].delete();
    expiry = model.acc[x].last_send + (model.timeout_cycles() - COUNT_START_EDGES) * period;
    if (traffic)
      fork
        expiry_traffic(bank, expiry, nominal % 2 != 0);
      join_none

    // late answer
    // The buffer write follows the capture on the next clk_rx1 edge, and the ROB write is the
    // 8th clk_core edge after it, usually the 9th after the capture. Other answers keep clear,
    // so that the ROB write port has nothing else to take.
    aim = expiry + (nominal - 8.5) * period;
    wait_until(aim - 20.0 * period);
    target = rx_edge[1];
    while (target < aim - 0.5 * rx_period[1])
      target += rx_period[1];
    remote.quiet_from[1] = target - 5.5 * rx_period[1];
    remote.quiet_to[1] = target + 1.5 * rx_period[1];
    remote.quiet_from[0] = target - 6.5 * rx_period[0];
    remote.quiet_to[0] = target + 2.5 * rx_period[0];
    remote.send_timed(target - 2.0 * rx_period[1] - 0.05 * period);
    wait_answer(x, captured);
    rob = core_edge_after(captured + rx_period[1]) + 7.0 * period;
    step.write = write;
    step.offset = $rtoi((rob - expiry) / period + 1000.5) - 1000;
    step.alone = answer_alone(captured);

    // re-sends of the access
    wait_until(expiry + 30.0 * period);
    ready_permille = 1000;
    wait_quiet();
    remote.quiet_to[0] = -1.0e9;
    remote.quiet_to[1] = -1.0e9;
    expiry_watch = -1;
    step.resends = model.acc[x].sends - 1;
    step.pins = 1000;
    if (expiry_headers.size() > 0)
      step.pins = $rtoi((expiry_headers[0].word0 - expiry) / period + 1000.5) - 1000;
    foreach (expiry_headers[i]) begin
      if (expiry_headers[i].gen != model.acc[x].gen)
        fail($sformatf("tag %0d sent with gen %0d on link %0d, %0d clk_core cycles after its ROB write, the access had gen %0d",
                       model.acc[x].tag, expiry_headers[i].gen, expiry_headers[i].link,
                       $rtoi((expiry_headers[i].word0 - rob) / period), model.acc[x].gen));
      // A re-send handed on by the ROB write edge reaches an idle link's pins two edges later,
      // as a new access does from flit_valid (Request path).
      if (expiry_headers[i].idle && expiry_headers[i].word0 > rob + 2.5 * period)
        fail($sformatf("tag %0d sent again on an idle link %0d clk_core cycles after its ROB write, so after it retired",
                       model.acc[x].tag, $rtoi((expiry_headers[i].word0 - rob) / period)));

      // A new access reaches the TX queue 7 edges after its acceptance at the earliest, so a
      // re-send behind one accepted 6 or fewer edges before the ROB write was handed on later.
      // A write's data flit takes the flit register one edge after its header, so a re-send
      // behind a write accepted 7 edges before the ROB write was also handed on later.
      for (int p = x + 1; p < model.acc.size(); p++)
        if (model.acc[p].sends == 1 && model.acc[p].link == expiry_headers[i].link && model.acc[p].prev < 0
            && model.acc[p].last_send < expiry_headers[i].word0 + 0.5 * period) begin
          if (model.acc[p].accept_time >= rob - 6.0 * period)
            fail($sformatf("tag %0d sent again after tag %0d, which was accepted %0d clk_core cycles before its ROB write",
                           model.acc[x].tag, model.acc[p].tag, $rtoi((rob - model.acc[p].accept_time) / period)));
          else if (model.acc[p].op == OP_WRITE && model.acc[p].accept_time > rob - 7.5 * period)
            fail($sformatf("tag %0d sent again after the data flit of WRITE tag %0d, accepted 7 clk_core cycles before its ROB write, so it left its send slot after its answer",
                           model.acc[x].tag, model.acc[p].tag));
        end
    end

    step.quiet = quiet_handoff(x, expiry + expiry_handoff[write] * period, rob);

    read_resend_count(step.count);
    if (verbose)
      $display("%.1f ns expiry step %s aimed %0d: ROB write %0d from the estimate, STAT_RESEND +%0d, %0d re-sends, word 0 at %s, alone %0d, quiet %0d, stall %0d",
               $realtime, write ? "WRITE" : "READ", nominal, step.offset, step.count, step.resends,
               step.pins == 1000 ? "none" : $sformatf("%0d", step.pins), step.alone, step.quiet, stall);
    expiry_steps.push_back(step);
  endtask

  function automatic string cycle_name(input int relative);
    if (relative == 0)
      return "E";
    return relative > 0 ? $sformatf("E+%0d", relative) : $sformatf("E-%0d", -relative);
  endfunction

  // Outcomes by ROB write cycle, from the Replay section of the specification: none counts
  // before E, one counts from E on, no re-send leaves for a ROB write before the hand-off,
  // and one leaves for a ROB write in the hand-off cycle or later.
  function automatic void expiry_verdict();
    string name;
    int first_counted;
    int last_uncounted;
    int shift [2];
    int low;
    int high;
    int first_resend;
    int relative;
    int judged;
    bit covered [int];
    // expiry located by the step of STAT_RESEND
    for (int kind = 0; kind < 2; kind++) begin
      first_counted = 1000;
      last_uncounted = -1000;
      foreach (expiry_steps[i]) begin
        if (expiry_steps[i].write != kind)
          continue;
        if (expiry_steps[i].count > 1)
          fail($sformatf("STAT_RESEND rose by %0d for one late answer", expiry_steps[i].count));
        if (expiry_steps[i].count > 0 && expiry_steps[i].offset < first_counted)
          first_counted = expiry_steps[i].offset;
        if (expiry_steps[i].count == 0 && expiry_steps[i].offset > last_uncounted)
          last_uncounted = expiry_steps[i].offset;
      end
      if (first_counted == 1000 || last_uncounted > first_counted)
        fail($sformatf("STAT_RESEND over the %s sweep is not one step from 0 to 1: last 0 at %0d, first 1 at %0d",
                       kind ? "WRITE" : "READ", last_uncounted, first_counted));
      shift[kind] = first_counted == 1000 ? 0 : first_counted;
    end
    if (shift[0] != shift[1] || shift[0] < -2 || shift[0] > 2)
      fail($sformatf("expiry located %0d cycles from its estimate for reads and %0d for writes, limit 2", shift[0],
                     shift[1]));

    // outcomes and cycles covered
    for (int kind = 0; kind < 2; kind++) begin
      name = kind ? "WRITE" : "READ";
      judged = 0;
      foreach (expiry_steps[i])
        if (expiry_steps[i].write == kind && expiry_steps[i].alone && expiry_steps[i].quiet
            && expiry_steps[i].offset >= expiry_handoff[kind])
          judged++;
      if (judged == 0)
        fail($sformatf("expiry sweep %s had no quiet step at or after the hand-off", name));
      if (expiry_handoff[kind] - shift[0] < 2)
        fail($sformatf("%s re-send handed to its link at %s, where the specification has no hand-off before E+2", name,
                       cycle_name(expiry_handoff[kind] - shift[0])));
      covered.delete();
      low = 1000;
      high = -1000;
      first_resend = 1000;
      foreach (expiry_steps[i]) begin
        if (expiry_steps[i].write != kind)
          continue;
        relative = expiry_steps[i].offset - shift[0];
        if (expiry_steps[i].resends > 0 && relative <= 1)
          fail($sformatf("%s answered at %s was sent again", name, cycle_name(relative)));
        else if (expiry_steps[i].resends > 0 && expiry_steps[i].offset < expiry_handoff[kind])
          fail($sformatf("%s answered at %s, before the hand-off at %s, was sent again", name, cycle_name(relative),
                         cycle_name(expiry_handoff[kind] - shift[0])));
        if (expiry_steps[i].resends == 0 && expiry_steps[i].alone && expiry_steps[i].quiet
            && expiry_steps[i].offset >= expiry_handoff[kind])
          fail($sformatf("%s answered at %s, at or after the hand-off at %s, was not sent again", name,
                         cycle_name(relative), cycle_name(expiry_handoff[kind] - shift[0])));
        if (expiry_steps[i].resends > 0 && relative < first_resend)
          first_resend = relative;
        model.count_resend += int'(relative >= 0) - expiry_steps[i].resends;
        if (!expiry_steps[i].alone)
          continue;
        covered[relative] = 1;
        if (relative < low)
          low = relative;
        if (relative > high)
          high = relative;
      end
      $display("expiry sweep %s: ROB write at %s to %s, %0d cycles covered, first re-send at %s, hand-off at %s, E found %0d from its estimate",
               name, cycle_name(low), cycle_name(high), covered.num(), first_resend == 1000 ? "none" : cycle_name(first_resend),
               cycle_name(expiry_handoff[kind] - shift[0]), shift[0]);
      for (int offset = -4; offset <= 4; offset++)
        if (!covered.exists(offset))
          fail($sformatf("expiry sweep %s never placed the ROB write at %s", name, cycle_name(offset)));
    end
  endfunction

  task automatic expiry_sweep();
    int interval [2];
    int count;
    program_routes('{1, 2});

    // calibration
    read_resend_count(count);
    expiry_calibrate(0, interval[0], expiry_handoff[0]);
    expiry_calibrate(1, interval[1], expiry_handoff[1]);
    read_resend_count(count);
    $display("unanswered READ sent again after %0d clk_core cycles, WRITE after %0d, timeout %0d", interval[0],
             interval[1], model.timeout_cycles());
    $display("unanswered READ handed to its link %0d clk_core cycles after the estimated E, WRITE %0d",
             expiry_handoff[0], expiry_handoff[1]);
    if (count != 2)
      fail($sformatf("STAT_RESEND rose by %0d for two unanswered accesses", count));
    for (int kind = 0; kind < 2; kind++)
      if (interval[kind] < model.timeout_cycles() || interval[kind] > model.timeout_cycles() + 16)
        fail($sformatf("re-send %0d clk_core cycles after the send, timeout %0d", interval[kind],
                       model.timeout_cycles()));

    // sweep
    for (int nominal = EXPIRY_FIRST; nominal <= EXPIRY_LAST; nominal++) begin
      expiry_step(0, nominal, nominal % 2 == 0);
      expiry_step(1, nominal, 0);
    end

    // without traffic, at the hand-off and the cycle before
    for (int kind = 0; kind < 2; kind++)
      if (expiry_handoff[kind] < 1000)
        for (int nominal = expiry_handoff[kind] - 1; nominal <= expiry_handoff[kind]; nominal++)
          expiry_step(kind, nominal, 0, 0);
    expiry_verdict();
    close_and_wait();
  endtask

  // RING
  task automatic revision_check(input string when);
    logic [31:0] value;
    ring.read_reg(0, REG_REVISION, value);
    if (value !== model.read_value(REG_REVISION, 0))
      fail($sformatf("REVISION reads %h %s, expected %h", value, when, model.read_value(REG_REVISION, 0)));
  endtask

  task automatic test_ring();
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] value;
    int id;
    start('{0});
    latency_probes('{0});
    revision_check("after power-up");

    // every register kind, then read back
    // REVISION is written last, so that a write of it that leaks into another register is
    // read back. The unlisted addresses above 0x88 are 0xFE and one drawn from 0x89 to 0xFD.
    for (int i = 0; i < 16; i++)
      for (int k = 0; k < 8; k++) begin
        addresses.push_back(8'(8 * i + k));
        values.push_back(random32());
      end
    for (int a = 8'h80; a <= 8'h88; a++) begin
      addresses.push_back(8'(a));
      values.push_back(a == 8'h80 ? 32'(TIMEOUT_MIN + random32() % 4000) : random32());
    end
    addresses.push_back(8'h89 + 8'(random32() % 117));
    values.push_back(random32());
    addresses.push_back(8'hFE);
    values.push_back(random32());
    addresses.push_back(REG_REVISION);
    values.push_back(32'hFFFF_FFFF);
    reg_writes(addresses, values, 4);
    foreach (addresses[i])
      reg_check(addresses[i], model.read_value(addresses[i], 0));
    revision_check("after a write of all ones");

    // traffic through whatever routes the random values made
    program_routes('{0});
    regions.delete();
    add_region(40'h00_0000_0000, 65536);
    add_region(40'h00_8000_0000, 65536);
    traffic(60, 500, 100, 0);
    close_and_wait();

    // back to back at full ring rate
    addresses.delete();
    values.delete();
    for (int i = 8; i < 16; i++)
      for (int k = 0; k < 5; k++) begin
        addresses.push_back(8'(8 * i + k));
        values.push_back(random32());
      end
    reg_writes(addresses, values, 0);
    foreach (addresses[i])
      reg_check(addresses[i], model.read_value(addresses[i], 0));

    // the next unit on the ring
    ring.write_reg(1, 8'h10, 32'hCAFE_0001);
    ring.read_reg(1, 8'h10, value);
    if (value !== 32'hCAFE_0001)
      fail($sformatf("next unit register reads %h", value));
    reg_check(8'h10, model.read_value(8'h10, 0));

    // frames refused while the core is in reset
    fork
      core_reset(900);
      begin
        wait_cycles(120);
        id = ring.send_frame(8'd0, RING_WRITE, REG_TIMEOUT, 32'd5000, 1);
        ring.wait_frame(id);
        if (ring.result_taken[id])
          fail("WRITE taken while the core is in reset");
        id = ring.send_frame(8'd0, RING_READ, REG_TIMEOUT, 32'd0, 1);
        ring.wait_frame(id);
        if (ring.result_taken[id])
          fail("READ taken while the core is in reset");
        id = ring.send_frame(8'd1, RING_WRITE, 8'h11, 32'hCAFE_0002, 1);
        ring.wait_frame(id);
        if (!ring.frame_taken(id))
          fail("frame for the next unit not taken while the unit's core is in reset");
      end
    join
    id = ring.send_frame(8'd0, RING_FETCH, 8'd0, 32'd0, 1);
    ring.wait_frame(id);
    if (ring.result_taken[id])
      fail("FETCH taken with no read result waiting");
    id = ring.send_frame(8'd0, RING_NOP, 8'h80, 32'd0, 1);
    ring.wait_frame(id);
    if (ring.result_taken[id])
      fail("NOP taken");
    program_routes('{0});
    wait_drain();
    reg_check(REG_TIMEOUT, TIMEOUT_RESET);
    revision_check("after a core reset");
    traffic(40, 500, 0, 0);
    close_and_wait();
    scan_mode_ring();
  endtask

  // SCAN MODE
  // With scan_mode high every domain runs on scan_clk and the reset synchronizers are
  // bypassed, so the ring stage forwards bytes one scan_clk later while rst_ring_n is low.
  task automatic scan_mode_ring();
    logic [8:0] bytes[$];
    logic [8:0] expected;
    ring.check_enable = 0;
    remote.check_tx = 0;
    port_check = 0;
    @(negedge clk_ring);
    ring.direct = 1;
    ring.ring_in_valid = 0;
    ring.ring_in_data = 8'd0;
    scan_mode = 1;
    rst_ring_n = 0;
    for (int i = 0; i < 4; i++)
      bytes.push_back(9'd0);
    bytes.push_back({1'b1, 8'd3});
    bytes.push_back({1'b1, 6'd0, RING_READ});
    bytes.push_back({1'b1, REG_TIMEOUT});
    for (int i = 0; i < 4; i++)
      bytes.push_back({1'b1, 8'(random32())});
    bytes.push_back(9'd0);
    bytes.push_back(9'd0);

    foreach (bytes[i]) begin
      #2.5;
      ring.ring_in_valid = bytes[i][8];
      ring.ring_in_data = bytes[i][7:0];
      #2.5;
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      expected = bytes[i];
      if (i == 4)
        expected[7:0] = bytes[i][7:0] - 8'd1;
      if ({ring_out_valid, ring_out_data} !== expected)
        fail($sformatf("scan mode with rst_ring_n low: ring_out %b %h one scan_clk after ring_in %b %h",
                       ring_out_valid, ring_out_data, bytes[i][8], bytes[i][7:0]));
    end
  endtask

  // CORE RESET
  task automatic ring_writes_in_core_reset();
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] value;
    logic [31:0] reset_value;
    realtime taken;
    for (int i = 8; i < 16; i++) begin
      addresses.push_back(8'(8 * i));
      values.push_back(random32());
      addresses.push_back(8'(8 * i + 2));
      values.push_back(random32());
    end
    addresses.push_back(REG_TIMEOUT);
    values.push_back(32'd3000);
    ring.taken_at.delete();
    fork
      ring.burst_write(addresses, values, 0);
      begin
        wait_cycles(500);
        core_reset(300);
      end
    join
    wait_cycles(40);
    foreach (addresses[i]) begin
      reset_value = addresses[i] == REG_TIMEOUT ? TIMEOUT_RESET : 32'd0;
      taken = ring.taken_at[addresses[i]];
      ring.read_reg(0, addresses[i], value);
      if (taken < core_fall - 300.0) begin
        if (value !== reset_value)
          fail($sformatf("register %h written before the core reset reads %h", addresses[i], value));
      end else if (taken > core_release + 100.0) begin
        if (value !== values[i])
          fail($sformatf("register %h written after the core reset reads %h, expected %h", addresses[i], value,
                         values[i]));
      end else if (value !== reset_value && value !== values[i])
        fail($sformatf("register %h written across the core reset reads %h", addresses[i], value));
      model.write_register(addresses[i], value);
    end
    foreach (values[i])
      values[i] = random32();
    values[values.size() - 1] = 32'd2500;
    reg_writes(addresses, values, 0);
    foreach (addresses[i])
      reg_check(addresses[i], model.read_value(addresses[i], 0));
    restore_routes();
  endtask

  // Answers to accesses from before a core reset arrive in the drain window and are each
  // counted in STAT_DROP. Flits that complete during the reset or just after it may be lost
  // instead, so they widen the range.
  task automatic check_drain_drops();
    logic [31:0] value;
    ring.read_reg(0, REG_STAT_DROP, value);
    if (model.count_drop == 0)
      fail("bench: no answer arrived in the drain window");
    if (value < model.count_drop || value > model.count_drop + rx_uncertain)
      fail($sformatf("STAT_DROP reads %0d after the drain, expected %0d to %0d", value, model.count_drop,
                     model.count_drop + rx_uncertain));
    model.count_drop = int'(value);
  endtask

  // Word 0 of a response flit arrives before a core reset and word 1 after the drain, while
  // the first access after the reset (tag 0, generation 0) waits for its answer. The flit
  // names that access, but its first word was lost to the reset, so it must not complete.
  task automatic cut_by_core_reset(input int link);
    logic [7:0] space;
    space = link == 0 ? 8'h01 : 8'h02;
    wait_quiet();
    remote.send_cut(link, response_payload(9'd0, 8'd0, 1'b0, 64'hC0DE_0000_0000_0000 | 64'(link)), $realtime);
    wait_cycles(20);
    core_reset(CORE_RESET_MIN, 0.35);
    program_routes('{0, 1, 2, 3});
    wait_drain();
    remote.hold = 1;
    push_read(fresh_address(space));
    while (remote.parked.size() == 0)
      wait_cycles(2);
    remote.finish_cut(link);
    wait_cycles(40);
    remote.release_held($realtime);
    close_and_wait();
  endtask

  task automatic test_reset_core();
    logic [39:0] heads[$];
    int base;
    int first;
    int highest;
    start('{0, 3});
    latency_probes('{0});
    remote.delay_min = 40.0 * period;
    remote.delay_max = remote.delay_min;
    workload_regions();

    // minimum core reset while a response waits, access in the first cycle after the drain
    ready_permille = 0;
    for (int i = 0; i < 6; i++)
      push_read(next_address());
    while (lp_rsp_valid !== 1'b1 && $realtime < time_limit)
      wait_cycles(2);
    wait_cycles(20);
    core_reset(CORE_RESET_MIN, 0.4);
    push_read(next_address());
    restore_routes();
    ready_permille = 1000;
    close_and_wait();

    // about 200 reads outstanding at a slow remote, minimum core reset, then new reads
    remote.chip_delay[1] = 1400.0;
    for (int i = 0; i < 40; i++)
      heads.push_back(fresh_address(8'h00, i % 8));
    base = accepted_total;
    for (int round = 0; round < 5; round++)
      foreach (heads[i])
        push_read(heads[i]);
    while (accepted_total < base + 200 && $realtime < time_limit)
      wait_cycles(4);
    wait_cycles(200);
    core_reset(CORE_RESET_MIN, 0.7);
    remote.chip_delay[1] = -1.0;
    restore_routes();
    for (int i = 0; i < 200; i++)
      push_read(fresh_address(8'h00));
    close_and_wait();
    check_drain_drops();

    // a response flit cut in two by a core reset, on each link
    cut_by_core_reset(0);
    cut_by_core_reset(1);

    // reads at the remote's bound sent just before a minimum core reset
    // Their tags and generation come back on the reads taken in the first cycles after the
    // drain. These wait 750 ns at the same remote, long enough to be outstanding when an answer
    // from before the reset outlasts the drain and short enough to be answered within
    // TIMEOUT_MIN at any period tried, so such an answer completes one of them.
    remote.chip_delay[1] = REMOTE_BOUND_NS - BOUND_SHORTFALL * period;
    remote.longest_answer = 0.0;
    first = model.acc.size();
    for (int i = 0; i < 4; i++)
      push_read(fresh_address(8'h00));
    wait_sent();
    for (int i = first; i < first + 4; i++)
      while (model.acc[i].sends == 0 && $realtime < time_limit)
        @(posedge clk_core);
    core_reset(CORE_RESET_MIN, 0.3);
    highest = 0;
    for (int i = first; i < first + 4; i++) begin
      if (model.acc[i].gen != 8'd0 || model.acc[i].tag > 9'd15)
        fail($sformatf("bench: read before the core reset has tag %0d gen %0d, expected a tag below 16 in gen 0",
                       model.acc[i].tag, model.acc[i].gen));
      else if (model.acc[i].tag > highest)
        highest = model.acc[i].tag;
    end
    remote.chip_delay[1] = REMOTE_BOUND_NS / 2.0;
    for (int t = 0; t <= highest; t++)
      push_read(fresh_address(8'h00));
    restore_routes();
    close_and_wait();
    remote.chip_delay[1] = -1.0;
    check_drain_drops();
    check_bound_reached("reads before a core reset");

    // ring writes during a core reset
    ring_writes_in_core_reset();

    // core reset in the middle of traffic
    traffic(1500, 500, 100, 400);
    wait_accepted(700);
    core_reset(CORE_RESET_MIN, 0.55);
    push_write(next_address());
    restore_routes();
    traffic(400, 500, 100, 0);
    close_and_wait();

    // longer reset with the response port held low through reset and drain
    ready_permille = 0;
    traffic(300, 700, 100, 0);
    wait_accepted(150);
    core_reset(100, 0.2);
    push_read(next_address());
    restore_routes();
    ready_permille = 1000;
    traffic(200, 500, 100, 0);
    close_and_wait();
  endtask

  // LINK RESETS
  task automatic link_reset_case(input int link, input int buffered, input real offset);
    int count;
    logic [7:0] space;
    realtime ready;
    count = buffered < 8 * SB_ENTRIES - 1 ? buffered : 8 * SB_ENTRIES - 1;
    space = link == 0 ? 8'h01 : 8'h02;
    if (count > 0) begin
      remote.hold = 1;
      for (int i = 0; i < count; i++)
        push_read(fresh_address(space));
      while (remote.parked.size() < count)
        wait_cycles(2);
      ready = $realtime + 20.0 * period;
      remote.release_held(ready);
      #(ready - $realtime + (2 * count - 1) * rx_period[link]);
    end
    rx_reset(link, RX_RESET_MIN, offset);
    push_read(fresh_address(space));
    push_close();
    wait_quiet(60000.0);
  endtask

  // Word 0 of a response flit arrives before a link reset and word 1 well after it. The
  // flit names an access that waits for its answer, with wrong data, and must not complete.
  task automatic cut_by_link_reset(input int link);
    logic [7:0] space;
    int s;
    space = link == 0 ? 8'h01 : 8'h02;
    remote.hold = 1;
    push_read(fresh_address(space));
    while (remote.parked.size() == 0)
      wait_cycles(2);
    s = model.acc.size() - 1;
    remote.send_cut(link, response_payload(model.acc[s].tag, model.acc[s].gen, 1'b0, ~model.acc[s].rsp_data),
                    $realtime);
    wait_cycles(20);
    rx_reset(link, RX_RESET_MIN, 0.4);
    wait_cycles(60);
    remote.finish_cut(link);
    wait_cycles(40);
    remote.release_held($realtime);
    push_close();
    wait_quiet(60000.0);
  endtask

  // One answer per step, its last word captured from the fourth cycle of a minimum link reset
  // to 28 cycles after it ends. An answer captured once the reset is seen must be lost and
  // come back by replay, and one captured more than LINK_LOSS_NS after the release must be
  // taken as it is.
  task automatic answers_around_link_reset(input int link, input int step);
    logic [7:0] space;
    int s;
    real length;
    realtime fall;
    realtime rise;
    realtime captured;
    space = link == 0 ? 8'h01 : 8'h02;
    length = RX_RESET_MIN * (rx_period[link] > period ? rx_period[link] : period);
    for (int k = 4 - RX_RESET_MIN; k <= 28; k += step) begin
      remote.hold = 1;
      push_read(fresh_address(space));
      while (remote.parked.size() == 0)
        wait_cycles(2);
      s = model.acc.size() - 1;
      @(posedge clk_core);
      fall = $realtime + 1.3 * period;
      rise = fall + length;
      remote.release_held(rise + (k - 2.5) * rx_period[link]);
      rx_reset(link, RX_RESET_MIN, 0.3 * period);
      if (link_reset_fall[link] < fall - 0.001 || link_reset_fall[link] > fall + 0.001)
        fail("bench: link reset did not start when planned");
      while (model.acc[s].answered < 0.0 && model.acc[s].maybe_answered < 0.0)
        wait_cycles(2);

      // The CLOSE follows the answer, since the model times an advance only from answers it is sure of.
      wait_cycles(60);
      push_close();
      wait_quiet(60000.0);
      captured = model.acc[s].maybe_answered >= 0.0 ? model.acc[s].maybe_answered : model.acc[s].answered;
      if (verbose)
        $display("answer captured %.2f ns after the link reset ended, sent %0d times", captured - rise,
                 model.acc[s].sends);
      if (captured > rise + LINK_LOSS_NS + 0.01 && model.acc[s].sends != 1)
        fail($sformatf("link %0d: answer captured %.2f ns after the link reset ended was lost", link,
                       captured - rise));
      if (captured > fall + 3.0 * rx_period[link] + 0.01 && captured <= rise && model.acc[s].sends != 2)
        fail($sformatf("link %0d: answer captured %.2f ns into the link reset was taken", link, captured - fall));
    end
  endtask

  task automatic test_reset_rx();
    start('{0, 1, 2});
    remote.delay_min = 30.0 * period;
    remote.delay_max = remote.delay_min;
    regions.delete();
    add_region(40'h00_1000_0000, 32768);
    add_region(40'h01_2000_0000, 32768);
    add_region(40'h02_3000_0000, 32768);
    link_reset_case(0, 0, 0.0);
    link_reset_case(0, 1, 0.25);
    link_reset_case(0, 32, 0.5);
    link_reset_case(0, 63, 0.75);
    link_reset_case(0, 1, 0.0);
    link_reset_case(0, 32, 0.25);
    link_reset_case(0, 63, 0.5);
    link_reset_case(1, 0, 0.5);
    link_reset_case(1, 1, 0.75);
    link_reset_case(1, 63, 0.0);

    // answers around the end of a link reset, and flits cut in two by one
    answers_around_link_reset(0, 1);
    answers_around_link_reset(1, 3);
    cut_by_link_reset(0);
    cut_by_link_reset(1);

    // reset in the middle of traffic on both links
    traffic(800, 500, 100, 0);
    wait_accepted(300);
    rx_reset(0, RX_RESET_MIN, 0.1);
    wait_accepted(200);
    rx_reset(1, RX_RESET_MIN, 0.9);
    push_close();
    wait_quiet(60000.0);
  endtask

  // EVERY RESET
  task automatic ring_activity(input int count);
    for (int i = 0; i < count; i++)
      reg_check(8'(8 * (i % 4) + 4), model.read_value(8'(8 * (i % 4) + 4), 0));
  endtask

  // After its reset the ring stage must stay idle until ring_in_valid has been low once, so
  // the rest of a burst of frames with no idle byte passes as idle bytes (checked at
  // ring_out). The reset is swept over two frames, since in such a burst every other frame
  // finds the staging register busy. Each frame is sent once and never repeated, and each
  // register then holds its old value or its new one, never a mix.
  task automatic ring_reset_in_burst();
    logic [7:0] address;
    logic [31:0] values[$];
    logic [31:0] value;
    int ids[$];
    for (int step = 0; step < 14; step++) begin
      values.delete();
      ids.delete();
      ring.wait_idle();
      for (int i = 10; i < 16; i++) begin
        address = 8'(8 * i + step % 4);
        values.push_back(random32() & model.register_mask(address));
        ids.push_back(ring.send_frame(8'd0, RING_WRITE, address, values[i - 10], 0));
      end
      repeat (22 + step)
        @(posedge clk_ring);
      ring_reset(RING_RESET_MIN);
      foreach (ids[i])
        ring.wait_frame(ids[i]);
      ring.wait_idle();
      foreach (values[i]) begin
        address = 8'(8 * (i + 10) + step % 4);
        ring.read_reg(0, address, value);
        if (value !== values[i] && value !== model.read_value(address, 0))
          fail($sformatf("register %h reads %h after a ring reset in a burst, expected %h or %h", address, value,
                         values[i], model.read_value(address, 0)));
        model.write_register(address, value);
      end
    end
  endtask

  // A WRITE whose hop byte reaches the unit on the 2nd to 6th clk_ring edge after a ring reset
  // ends, with the ring idle before. From the 5th edge the reset and the idle byte that the
  // unit waits for are behind it, and no handshake is open, so it must be carried out.
  task automatic first_frame_after_ring_reset();
    logic [31:0] value;
    logic [31:0] previous;
    int id;
    for (int k = 0; k < 5; k++) begin
      ring.wait_idle();
      previous = model.regs[REG_TIMEOUT];
      ring_reset(RING_RESET_MIN);
      repeat (k)
        @(posedge clk_ring);
      id = ring.send_frame(8'd0, RING_WRITE, REG_TIMEOUT, 32'(2300 + k), 1);
      ring.wait_frame(id);
      ring.wait_idle();
      ring.read_reg(0, REG_TIMEOUT, value);
      if (k >= 3 && value !== 32'(2300 + k))
        fail($sformatf("WRITE reaching the unit %0d clk_ring edges after a ring reset was not carried out", k + 2));
      else if (value !== previous && value !== 32'(2300 + k))
        fail($sformatf("TIMEOUT reads %0d after a WRITE just after a ring reset", value));
      model.write_register(REG_TIMEOUT, value);
    end
  endtask

  task automatic test_reset_all();
    logic [31:0] previous;
    logic [31:0] value;
    int id;
    start('{0, 1, 2, 3}, 1);
    remote.delay_min = 40.0 * period;
    remote.delay_max = 100.0 * period;
    workload_regions();
    offer_permille = 700;

    // ring reset alone, while frames pass
    traffic(800, 500, 50, 0);
    wait_accepted(100);
    fork
      ring_activity(6);
      begin
        wait_cycles(300);
        ring_reset(RING_RESET_MIN);
        id = ring.send_frame(8'd0, RING_READ, 8'h04, 32'd0, 1);
      end
    join
    ring_activity(4);

    // ring reset in a burst of frames with no idle byte, and the first frame after a reset
    ring_reset_in_burst();
    first_frame_after_ring_reset();

    // each link reset alone, then an access right after
    rx_reset(0, RX_RESET_MIN, 0.3);
    push_read(next_address());
    wait_accepted(100);
    rx_reset(1, RX_RESET_MIN, 0.6);
    push_read(next_address());
    push_close();
    wait_quiet(60000.0);

    // core reset alone in the middle of traffic
    traffic(600, 500, 50, 0);
    wait_accepted(200);
    core_reset(CORE_RESET_MIN, 0.6);
    push_read(next_address());
    restore_routes();
    close_and_wait();

    // every reset together
    traffic(600, 500, 50, 0);
    wait_accepted(200);
    fork
      core_reset(CORE_RESET_MIN, 0.2);
      rx_reset(0, RX_RESET_MIN, 0.2);
      rx_reset(1, RX_RESET_MIN, 0.2);
      ring_reset(RING_RESET_MIN);
    join
    push_write(next_address());
    restore_routes();
    close_and_wait();

    // core reset release stepped across one clk_half period
    for (int step = 0; step < 4; step++) begin
      traffic(100, 500, 0, 0);
      wait_accepted(40);
      core_reset(CORE_RESET_MIN, 0.1 * period + step * 0.5 * period, 1);
      push_read(next_address());
      restore_routes();
      close_and_wait();
    end

    // ring reset stepped across a write and its handshake
    for (int step = 0; step < 12; step++) begin
      previous = model.regs[REG_TIMEOUT];
      id = ring.send_frame(8'd0, RING_WRITE, REG_TIMEOUT, 32'(3000 + step), 1);
      repeat (step + 1)
        @(posedge clk_ring);
      ring_reset(RING_RESET_MIN);
      ring.wait_frame(id);
      ring.wait_idle();
      ring.read_reg(0, REG_TIMEOUT, value);
      if (value !== previous && value !== 32'(3000 + step))
        fail($sformatf("TIMEOUT reads %0d after a ring reset during its write, expected %0d or %0d", value, previous,
                       3000 + step));
      model.write_register(REG_TIMEOUT, value);
      reg_write(REG_TIMEOUT, 32'(2100 + step));
      reg_check(REG_TIMEOUT, 32'(2100 + step));
    end

    // core reset stepped across a ring write's handshake
    for (int step = 0; step < 6; step++) begin
      id = ring.send_frame(8'd0, RING_WRITE, REG_TIMEOUT, 32'(4000 + step), 1);
      repeat (step + 6)
        @(posedge clk_ring);
      core_reset(CORE_RESET_MIN, 0.3);
      ring.wait_frame(id);
      ring.wait_idle();
      wait_cycles(100);
      ring.read_reg(0, REG_TIMEOUT, value);
      if (value !== TIMEOUT_RESET && value !== 32'(4000 + step))
        fail($sformatf("TIMEOUT reads %0d after a core reset during its write", value));
      model.write_register(REG_TIMEOUT, value);
      reg_write(REG_TIMEOUT, 32'(2200 + step));
      reg_check(REG_TIMEOUT, 32'(2200 + step));
    end
    restore_routes();
    traffic(300, 500, 100, 0);
    close_and_wait();
  endtask

  // RESETS ACROSS CROSSINGS
  // Each sweep starts one reset at every cycle of one transfer between clocks, and each step
  // ends with an access in the first cycle after the reset. The model and the port checks
  // judge every step: no response, advance or flit from before a core reset may appear after
  // it, and every access must complete with the right data.
  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_answer(input int s, output realtime captured);
    while (model.acc[s].answered < 0.0 && model.acc[s].maybe_answered < 0.0)
      #(0.25 * period);
    captured = model.acc[s].maybe_answered >= 0.0 ? model.acc[s].maybe_answered : model.acc[s].answered;
  endtask

  // Route 1 is written within the drain, and an access to it waits at the port for the first ready edge.
  task automatic access_after_core_reset();
    push_read(fresh_address(8'h01));
    program_routes('{1});
    wait_drain();
    close_and_wait();
  endtask

  // From the capture of an answer to its response at lp_rsp: receive path, ROB, retire and the
  // copy to clk_half.
  task automatic core_reset_across_response();
    int s;
    realtime captured;
    for (int step = 0; step < 24; step++) begin
      remote.hold = 1;
      push_read(fresh_address(8'h01));
      while (remote.parked.size() == 0)
        wait_cycles(2);
      s = model.acc.size() - 1;
      remote.release_held($realtime);
      wait_answer(s, captured);
      wait_until(captured + (step - 1) * period);
      core_reset(CORE_RESET_MIN, 0.45);
      access_after_core_reset();
    end
  endtask

  // From the acceptance of a CLOSE of a cycle already done to lp_adv_valid.
  task automatic core_reset_across_advance();
    for (int step = 0; step < 11; step++) begin
      push_read(fresh_address(8'h01));
      wait_quiet();
      push_close();
      while (!waiting_advance)
        @(posedge clk_core);
      wait_cycles(step);
      core_reset(CORE_RESET_MIN, 0.45);
      access_after_core_reset();
    end
  endtask

  // From the acceptance of an access on clk_half to its header at the TX pins.
  task automatic core_reset_across_request();
    int base;
    for (int step = 0; step < 10; step++) begin
      base = accepted_total;
      push_write(fresh_address(8'h01));
      while (accepted_total == base)
        @(posedge clk_core);
      wait_cycles(step);
      core_reset(CORE_RESET_MIN, 0.45);
      access_after_core_reset();
    end
  endtask

  // From the capture of an answer's last word through the buffer write, the pointer
  // synchronizer and the read. A lost answer comes back by replay, and no flit may be read
  // twice, so nothing is dropped or fails its CRC.
  task automatic link_reset_across_flit(input int link);
    logic [7:0] space;
    int s;
    realtime captured;
    space = link == 0 ? 8'h01 : 8'h02;
    for (int step = -2; step < 15; step++) begin
      remote.hold = 1;
      push_read(fresh_address(space));
      while (remote.parked.size() == 0)
        wait_cycles(2);
      s = model.acc.size() - 1;
      remote.release_held($realtime);
      wait_answer(s, captured);
      wait_until(captured + (step + 0.4) * rx_period[link]);
      rx_reset_now(link, RX_RESET_MIN);
      push_read(fresh_address(space));
      push_close();
      wait_quiet(60000.0);
    end
  endtask

  // A second link reset, or a core reset, that starts while the buffer reset handshake of a
  // first link reset is still running. The link must then take an answer at once, which the
  // model holds it to: a re-send after an answer that it counts as certain fails.
  task automatic link_reset_across_handshake(input int link, input bit core);
    logic [7:0] space;
    space = link == 0 ? 8'h01 : 8'h02;
    for (int step = 0; step < 25; step += core ? 4 : 1) begin
      rx_reset(link, RX_RESET_MIN, 0.6);
      wait_cycles(step);
      if (core) begin
        core_reset(CORE_RESET_MIN, 0.45);
        program_routes('{1, 2});
        wait_drain();
      end else
        rx_reset(link, RX_RESET_MIN, 0.2);
      wait_cycles(60);
      push_read(fresh_address(space));
      push_close();
      wait_quiet(60000.0);
    end
  endtask

  // From the last byte of a WRITE frame through the request and acknowledge on both sides.
  // The write lands before or after the reset, possibly twice, and the ring handshake works
  // after it.
  task automatic core_reset_across_ring_write();
    logic [31:0] value;
    int id;
    for (int step = 0; step < 48; step++) begin
      ring.wait_idle();
      id = ring.send_frame(8'd0, RING_WRITE, REG_TIMEOUT, 32'(4100 + step), 1);
      while (ring.take_time[id] < 0.0)
        @(posedge clk_ring);
      wait_until(ring.take_time[id] + 80.0 + 2.0 * step - period);
      core_reset(CORE_RESET_MIN, 0.45);
      ring.wait_frame(id);
      wait_cycles(100);
      ring.read_reg(0, REG_TIMEOUT, value);
      if (value !== TIMEOUT_RESET && value !== 32'(4100 + step))
        fail($sformatf("TIMEOUT reads %0d after a core reset %0d ns into its write's handshake", value, 2 * step));
      model.write_register(REG_TIMEOUT, value);
      reg_write(REG_TIMEOUT, 32'(2400 + step));
      reg_check(REG_TIMEOUT, 32'(2400 + step));
    end
  endtask

  task automatic clear_counters();
    reg_write(REG_STAT_CRC_ERR, 32'd0);
    reg_write(REG_STAT_DROP, 32'd0);
    reg_write(REG_STAT_OVERFLOW, 32'd0);
  endtask

  task automatic test_reset_sweep();
    start('{0, 1, 2, 3}, 1);
    remote.delay_min = 40.0 * period;
    remote.delay_max = remote.delay_min;
    workload_regions();

    core_reset_across_response();
    core_reset_across_advance();
    core_reset_across_request();
    core_reset_across_ring_write();
    program_routes('{1, 2});
    wait_drain();

    clear_counters();
    link_reset_across_flit(0);
    link_reset_across_flit(1);
    link_reset_across_handshake(0, 0);
    link_reset_across_handshake(1, 0);
    link_reset_across_handshake(1, 1);
    check_counters();

    program_routes('{0, 3});
    traffic(400, 500, 100, 0);
    close_and_wait();
  endtask

  // RING WRITE ACROSS A CORE RESET
  // L is the clk_ring edge that takes a WRITE's last byte. The frame returns with TAKEN set in
  // every step. A core reset that falls no later than RING_WRITE_LANDS_NS after L must leave the
  // written value, even where the write ran before the reset cleared the register, and one
  // that falls RING_WRITE_CLEARED_NS or more after L must leave the reset value. Between the two
  // either value may be read.
  localparam real RING_CYCLE_NS = 20.0;
  localparam int RING_SWEEP_CYCLES = 14;
  localparam real RING_WRITE_LANDS_NS = 117.0;
  localparam real RING_WRITE_CLEARED_NS = 160.0;

  real ring_step_ns = 5.0;                 // from +ring_step_ns

  // First clk_ring edge after L at which the unit takes another WRITE. The second frame's hop
  // byte follows the idle gap, and its command byte, on which the unit decides, comes one
  // edge later.
  task automatic staging_free_edge(output int free_edge);
    int first;
    int second;
    free_edge = -1;
    for (int gap = 0; gap <= 10 && free_edge < 0; gap++) begin
      ring.wait_idle();
      first = ring.send_frame(8'd0, RING_WRITE, REG_TIMEOUT, 32'(2600 + gap), gap);
      second = ring.send_frame(8'd0, RING_WRITE, REG_TIMEOUT, 32'(2600 + gap), 1);
      ring.wait_frame(first);
      ring.wait_frame(second);
      if (!ring.frame_taken(first))
        fail($sformatf("bench: WRITE after an idle ring not taken (gap %0d)", gap));
      if (ring.frame_taken(second))
        free_edge = gap + 2;
      ring.wait_idle();
      model.write_register(REG_TIMEOUT, 32'(2600 + gap));
    end
    if (free_edge < 0)
      fail("bench: a WRITE 12 clk_ring edges after another was still refused");
  endtask

  // A reset pin that moves within a tenth of a period of a clk_core edge races the first
  // synchronizer stage, so such a start is moved to a tenth of a period after the edge.
  function automatic realtime away_from_core_edge(input realtime moment);
    real phase;
    phase = moment / period - 0.5 - $floor(moment / period - 0.5);
    if (phase < 0.1)
      return moment + (0.1 - phase) * period;
    if (phase > 0.9)
      return moment + (1.1 - phase) * period;
    return moment;
  endfunction

  // One step: the WRITE, a minimum core reset starting offset ns after L, the drain, and the
  // register read back over the ring. The model takes the value read, and began gives the
  // reset's real start after L.
  task automatic ring_write_step(input logic [7:0] address, input logic [31:0] written, input real offset,
                                 output logic [31:0] value, output real began);
    int id;
    realtime last_edge;
    realtime fall;
    realtime edge_before;
    ring.wait_idle();
    id = ring.send_frame(8'd0, RING_WRITE, address, written, 1);
    while (!ring.last_byte_at.exists(id)) begin
      @(posedge clk_ring);
      #1.0;
    end
    last_edge = ring.last_byte_at[id] + RING_CYCLE_NS;
    fall = away_from_core_edge(last_edge + offset);
    began = fall - last_edge;
    edge_before = core_edge_after(fall - period);
    wait_until(edge_before - 0.5 * period);
    core_reset(CORE_RESET_MIN, fall - edge_before);
    if (core_fall < fall - 0.001 || core_fall > fall + 0.001)
      fail($sformatf("bench: core reset started at %.3f ns, planned %.3f ns", core_fall, fall));
    ring.wait_frame(id);
    if (!ring.frame_taken(id))
      fail($sformatf("bench: WRITE of %h to register %h not taken", written, address));
    wait_drain();
    ring.read_reg(0, address, value);
    model.write_register(address, value);
  endtask

  function automatic string register_text(input logic [7:0] address, input logic [31:0] value);
    if (address == REG_TIMEOUT)
      return $sformatf("%0d", value);
    return $sformatf("0x%0h", value);
  endfunction

  // The route word is read back and then used by a read in its range, once the entry's limit
  // is written again after the drain. Its base is 0 after the reset.
  task automatic ring_write_sweep(input string name, input logic [7:0] address, input logic [31:0] reset_value,
                                  input bit use_route);
    logic [31:0] written;
    logic [31:0] value;
    real began;
    real boundary;
    real last_written;
    string verdict;
    boundary = -1.0;
    last_written = -1.0;
    for (int step = 0; step * ring_step_ns <= RING_SWEEP_CYCLES * RING_CYCLE_NS + 0.001; step++) begin
      written = use_route ? route_control(6'(1 + step % 63), 2'b11, 1'b1) : 32'(3000 + step);
      ring_write_step(address, written, step * ring_step_ns, value, began);
      if (began <= RING_WRITE_LANDS_NS) begin
        verdict = "written value required";
        if (value !== written)
          fail($sformatf("%s reads %s after a core reset %.2f ns after the last byte of its WRITE, which must land, written %s",
                         name, register_text(address, value), began, register_text(address, written)));
      end else if (began >= RING_WRITE_CLEARED_NS) begin
        verdict = "reset value required";
        if (value !== reset_value)
          fail($sformatf("%s reads %s after a core reset %.2f ns after the last byte of its WRITE, which must be cleared, reset value %s",
                         name, register_text(address, value), began, register_text(address, reset_value)));
      end else begin
        verdict = "not judged";
        if (value !== written && value !== reset_value)
          fail($sformatf("%s reads %s after a core reset %.2f ns after the last byte of its WRITE, neither %s nor %s",
                         name, register_text(address, value), began, register_text(address, written),
                         register_text(address, reset_value)));
      end
      $display("ring reset write %s step %0d: reset %.2f ns after L (clk_ring cycle %0d), reads %s, written %s, %s",
               name, step, began, $rtoi(began / RING_CYCLE_NS), register_text(address, value),
               register_text(address, written), verdict);
      if (value === written) begin
        last_written = began;
        boundary = -1.0;
      end else if (boundary < 0.0)
        boundary = began;

      if (use_route) begin
        reg_write(address - 8'd2, 32'hFFFF_FFFF);
        push_read(fresh_address(8'h00));
        close_and_wait();
      end
    end
    $display("ring reset write %s: last written value at %.2f ns after L, reset value from %.2f ns on", name,
             last_written, boundary);
    if (use_route)
      $display("FIGURE ring_reset_write_boundary_ns_route %.2f", boundary);
    else
      $display("FIGURE ring_reset_write_boundary_ns_timeout %.2f", boundary);
    if (boundary < 0.0)
      fail($sformatf("%s kept its written value after every reset of the sweep", name));
  endtask

  // READ AFTER A KEPT WRITE, ACROSS TWO CORE RESETS
  // A long core reset R1 falls 98 to 118 ns after L of a WRITE to ROUTE_BASE_LO0, and the unit
  // takes a READ whose command byte comes in the first slot after its staging register frees.
  // A minimum core reset R2 then falls while the READ's handshake is open. A READ changes no
  // register, whatever its data bytes hold, so after R2 and its drain window every register
  // must read its reset value. R1 is held for 300 clk_core cycles, and the case needs about 130.
  // Each of the 88 registers takes two frames to read back, so R1 and R2 move together to keep
  // the run short.
  localparam int READ_R1_CYCLES = 300;
  localparam int READ_STEPS = 6;
  localparam real READ_R1_FIRST_NS = 98.0;
  localparam real READ_R1_STEP_NS = 4.0;

  // R2 falls no earlier than 12 clk_core cycles after R1 ends, when the core logic has left R1.
  // An earlier R2 joins R1 in the core, and the WRITE then lands after both, as after one reset.
  localparam int READ_R2_FIRST_CYCLES = 12;
  localparam real READ_R2_STEP_NS = 18.0;

  function automatic string register_name(input logic [7:0] address);
    string words [5] = '{"ROUTE_BASE_LO", "ROUTE_BASE_HI", "ROUTE_LIMIT_LO", "ROUTE_LIMIT_HI", "ROUTE_CTRL"};
    case (address)
      REG_TIMEOUT: return "TIMEOUT";
      REG_CYCLE: return "CYCLE";
      REG_STAT_CRC_ERR: return "STAT_CRC_ERR";
      REG_STAT_DROP: return "STAT_DROP";
      REG_STAT_RESEND: return "STAT_RESEND";
      REG_STAT_OVERFLOW: return "STAT_OVERFLOW";
      REG_STAT_CLOSE_DROP: return "STAT_CLOSE_DROP";
      REG_REVISION: return "REVISION";
      default: return $sformatf("%s%0d", words[address[2:0]], address[6:3]);
    endcase
  endfunction

  // Route words, TIMEOUT, the counters and REVISION.
  function automatic void register_list(ref logic [7:0] addresses[$]);
    addresses.delete();
    for (int entry = 0; entry < 16; entry++)
      for (int word = 0; word < 5; word++)
        addresses.push_back(8'(8 * entry + word));
    for (int address = int'(REG_TIMEOUT); address <= int'(REG_STAT_CLOSE_DROP); address++)
      addresses.push_back(8'(address));
    addresses.push_back(REG_REVISION);
  endfunction

  task automatic read_replay_step(input logic [7:0] address, input logic [31:0] data_bytes, input int free_edge,
                                  input real first_offset, input real second_offset, output real first_began,
                                  output real second_began, output int wrong);
    logic [7:0] addresses[$];
    logic [31:0] value;
    int write_id;
    int read_id;
    realtime last_edge;
    realtime fall;
    realtime edge_before;
    ring.wait_idle();
    write_id = ring.send_frame(8'd0, RING_WRITE, 8'h00, 32'h0000_1234, free_edge - 2);
    read_id = ring.send_frame(8'd0, RING_READ, address, data_bytes, 1);
    while (!ring.last_byte_at.exists(write_id)) begin
      @(posedge clk_ring);
      #1.0;
    end
    last_edge = ring.last_byte_at[write_id] + RING_CYCLE_NS;

    // R1
    fall = away_from_core_edge(last_edge + first_offset);
    first_began = fall - last_edge;
    edge_before = core_edge_after(fall - period);
    wait_until(edge_before - 0.5 * period);
    core_reset(READ_R1_CYCLES, fall - edge_before);

    // R2
    fall = away_from_core_edge(core_release + second_offset);
    second_began = fall - core_release;
    edge_before = core_edge_after(fall - period);
    wait_until(edge_before - 0.5 * period);
    core_reset(CORE_RESET_MIN, fall - edge_before);

    ring.wait_frame(write_id);
    ring.wait_frame(read_id);
    if (!ring.frame_taken(write_id))
      fail("bench: WRITE before the READ not taken");
    if (!ring.frame_taken(read_id))
      fail($sformatf("bench: READ in clk_ring slot L+%0d not taken with R1 %.2f ns after L", free_edge,
                     first_began));
    wait_drain();
    register_list(addresses);
    wrong = 0;
    foreach (addresses[i]) begin
      ring.read_reg(0, addresses[i], value);
      if (value !== model.read_value(addresses[i], 0)) begin
        wrong++;
        fail($sformatf("%s reads %s after a READ of %s and two core resets, R1 %.2f ns after L and R2 %.2f ns after R1 ends, reset value %s",
                       register_name(addresses[i]), register_text(addresses[i], value), register_name(address),
                       first_began, second_began, register_text(addresses[i], model.read_value(addresses[i], 0))));
        model.write_register(addresses[i], value);
      end
    end
  endtask

  function automatic void read_replay_line(input logic [7:0] address, input int step, input real first_began,
                                           input real second_began, input int wrong);
    logic [7:0] addresses[$];
    register_list(addresses);
    $display("ring replay of read %s step %0d: R1 %.2f ns after L, R2 %.2f ns after R1 ends, %0s",
             register_name(address), step, first_began, second_began,
             wrong == 0 ? "every register at its reset value" : $sformatf("%0d of %0d registers wrong", wrong, addresses.size()));
  endfunction

  // The last step reads TIMEOUT with data bytes of 0.
  task automatic read_replay_sweep(input int free_edge);
    real first_began;
    real second_began;
    real second_first;
    int wrong;
    int failed_steps;
    int step;
    failed_steps = 0;
    second_first = READ_R2_FIRST_CYCLES * period;
    for (step = 0; step < READ_STEPS; step++) begin
      read_replay_step(8'h2C, 32'h0000_3F07, free_edge, READ_R1_FIRST_NS + step * READ_R1_STEP_NS,
                       second_first + step * READ_R2_STEP_NS, first_began, second_began, wrong);
      read_replay_line(8'h2C, step, first_began, second_began, wrong);
      failed_steps += wrong > 0;
    end
    read_replay_step(REG_TIMEOUT, 32'd0, free_edge, READ_R1_FIRST_NS + 10.0, second_first + 45.0, first_began,
                     second_began, wrong);
    read_replay_line(REG_TIMEOUT, step, first_began, second_began, wrong);
    failed_steps += wrong > 0;
    $display("ring replay of read: %0d steps, %0d with a register away from its reset value", step + 1, failed_steps);
  endtask

  task automatic test_ring_reset_write();
    int free_edge;
    void'($value$plusargs("ring_step_ns=%f", ring_step_ns));
    time_limit = 500000.0 + 8000.0 * RING_SWEEP_CYCLES * RING_CYCLE_NS / ring_step_ns;
    start('{0});
    staging_free_edge(free_edge);
    $display("ring reset write: the unit takes a WRITE from clk_ring edge L+%0d, so the handshake is open until L+%0d",
             free_edge, free_edge - 1);
    $display("FIGURE ring_staging_free_edge %0d", free_edge);
    ring_write_sweep("TIMEOUT", REG_TIMEOUT, TIMEOUT_RESET, 0);
    ring_write_sweep("ROUTE_CTRL0", 8'h04, 32'd0, 1);
    read_replay_sweep(free_edge);
    restore_routes();
    traffic(200, 500, 100, 0);
    close_and_wait();
  endtask

  // SCAN SHIFT IN TRAFFIC
  // The outputs are arbitrary from the start of shift to the end of the last reset after it,
  // so the port checks, the remote's reading of the TX pins and the ring checks are off
  // exactly then. The RTL's own checks stay on. The RTL has no scan chains, which are
  // stitched in the layout, so scan_in is not read, and the state after shift is what the
  // logic makes of scan_clk with every gate open and the resets ignored.
  localparam int SHIFT_CYCLES = 400;
  localparam real SCAN_PERIOD = 10.0;

  task automatic scan_shift(input int cycles);
    shift_window = 1;
    port_check = 0;
    ring.check_enable = 0;
    remote.ignore_tx = 1;
    remote.link_down[0] = 1;
    remote.link_down[1] = 1;
    model.reset_window = 1;
    requests.delete();
    presenting = 0;
    lp_req_valid = 0;
    scan_mode = 1;
    scan_en = 1;
    for (int i = 0; i < cycles; i++) begin
      scan_in = 8'(random32());
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
    end
    scan_mode = 0;
    scan_en = 0;
    scan_in = 8'd0;
  endtask

  // The four resets fall within one clk_core period of each other.
  task automatic resets_after_shift();
    fork
      core_reset(CORE_RESET_MIN, 0.3 * period);
      rx_reset(0, RX_RESET_MIN, 0.3 * period);
      rx_reset(1, RX_RESET_MIN, 0.3 * period);
      begin
        rst_ring_n = 0;
        #(RING_RESET_MIN * RING_CYCLE_NS);
        rst_ring_n = 1;
      end
    join
    port_check = 1;
    remote.clear_decode();
    remote.ignore_tx = 0;
    shift_window = 0;
    repeat (8)
      @(posedge clk_ring);
    ring.check_enable = 1;
  endtask

  task automatic test_scan_shift();
    int in_flight;
    start('{0, 3});
    remote.delay_min = full_rate_delay();
    remote.delay_max = remote.delay_min;
    workload_regions();

    // full-rate traffic on both links
    traffic(3000, 500, 100, 0);
    wait_accepted(600);

    // Shift starts 2 ns after a clk_ring edge and lasts 200 clk_ring cycles, so that the ring
    // reset can fall as it ends without racing the ring's reset synchronizer.
    @(posedge clk_ring);
    #2.0;
    in_flight = model.in_flight();
    $display("scan shift starts at %.1f ns with %0d accesses in flight, last TX words %.1f and %.1f ns before",
             $realtime, in_flight, $realtime - tx_link_word[0], $realtime - tx_link_word[1]);
    if (in_flight < 16)
      fail($sformatf("bench: only %0d accesses in flight when shift starts", in_flight));
    for (int link = 0; link < 2; link++)
      if (tx_link_word[link] < $realtime - 40.0 * period)
        fail($sformatf("bench: no word on link %0d in the 40 clk_core cycles before shift", link));

    scan_shift(SHIFT_CYCLES);
    resets_after_shift();
    $display("scan shift and the resets after it end at %.1f ns", $realtime);

    // from the reset state
    push_read(next_address());
    restore_routes();
    traffic(600, 500, 100, 0);
    close_and_wait();
    reg_write(REG_TIMEOUT, 32'd2700);
    reg_check(REG_TIMEOUT, 32'd2700);
    reg_check(8'h04, model.read_value(8'h04, 0));
  endtask

  task automatic run_test();
    case (test)
      "workload": begin
        time_limit = 200000.0;
        test_workload(8000, "accept_permille");
      end
      "rates": test_rates();
      "order": test_order();
      "errors": test_errors();
      "replay": test_replay();
      "ring": test_ring();
      "ppm_fast": test_ppm(0.9999);
      "ppm_slow": test_ppm(1.0001);
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_all": test_reset_all();
      "reset_sweep": test_reset_sweep();
      "bank_load": test_bank_load();
      "ring_reset_write": test_ring_reset_write();
      "scan_shift": test_scan_shift();
      "chain_rate": begin
        time_limit = 100000.0;
        test_chain_rate();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    verbose = $test$plusargs("verbose");
    random_state = mix64({32'h2545_F491, seed}) | 64'd1;
    remote.seed(seed * 7 + 3);
    for (int b = 0; b < 8; b++) begin
      bank_slots[b] = 0;
      last_pair[b] = -100;
    end
    model.period = period;
    rx_period[0] = 0.9999 * period;
    rx_period[1] = 1.0001 * period;
    rx_phase[0] = 0.31 * period;
    rx_phase[1] = 0.67 * period;
    rx_in_reset[0] = 1;
    rx_in_reset[1] = 1;
    link_reset_fall[0] = -1.0e9;
    link_reset_fall[1] = -1.0e9;
    link_reset_rise[0] = -1.0e9;
    link_reset_rise[1] = -1.0e9;
    remote.rx_period[0] = rx_period[0];
    remote.rx_period[1] = rx_period[1];
    $display("test %s seed %0d clk_core %.3f ns SB_ENTRIES %0d", test, seed, period, SB_ENTRIES);
    check_bench_coding();
    run_test();
    finish_run();
  end

endmodule
