// Request queue drain of the request port and the issue unit after a scoreboard stall.
module dmu_drain_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dmu_pkg::TAG_BITS;
  import dmu_pkg::GEN_BITS;
  import dmu_pkg::WADDR_BITS;

  localparam real PERIOD = 1.0;            // clk_core
  localparam int DRAIN_MAX = 10;           // consecutive issue cycles, from the bank budget
  localparam int STALL_LONGEST = 16;
  localparam int RECOVERY = 40;            // cycles of full rate after each stall
  localparam int IN_FLIGHT = 32;           // tags kept in flight by the retire pulses

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic divider_rst = 1;
  logic core_rst = 1;
  logic half_rst = 1;
  wire  clk_half;
  wire  half_phase;

  initial
    forever #(PERIOD / 2.0) clk_core = ~clk_core;

  dmu_clock_divider u_divider (
    .clk     (clk_core),
    .rst     (divider_rst),
    .clk_div (clk_half),
    .phase   (half_phase)
  );

  // LOCAL PORT
  logic         lp_req_valid = 0;
  wire          lp_req_ready;
  logic [127:0] lp_req_data = '0;

  // REQUEST PORT TO ISSUE UNIT
  wire        lookup_valid;
  wire [39:0] lookup_addr;
  wire        in_valid;
  wire [1:0]  in_op;
  wire [5:0]  in_requester;
  wire [7:0]  in_cycle;
  wire [7:0]  in_be;
  wire [39:0] in_addr;
  wire [63:0] in_data;
  wire        in_credit;

  // ISSUE UNIT OUTPUTS
  logic                  sb_ok = 1;
  logic                  retire = 0;
  wire                   close_valid;
  wire                   close_match;
  wire                   sb_valid;
  wire [2:0]             sb_bank;
  wire [WADDR_BITS-1:0]  sb_waddr;
  wire [TAG_BITS-1:0]    sb_tag;
  wire [TAG_BITS:0]      alloc_pointer;
  wire [9:0]             tags_in_flight;
  wire                   issue_valid;
  wire                   issue_send;
  wire                   issue_failed;
  wire [1:0]             issue_status;
  wire [TAG_BITS-1:0]    issue_tag;
  wire [GEN_BITS-1:0]    issue_gen;
  wire [1:0]             issue_op;
  wire [5:0]             issue_requester;
  wire [7:0]             issue_be;
  wire [WADDR_BITS-1:0]  issue_waddr;
  wire [63:0]            issue_data;
  wire [5:0]             issue_chip;
  wire                   issue_link;

  dmu_req_port u_req_port (
    .clk_half     (clk_half),
    .half_rst     (half_rst),
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .test_enable  (1'b0),
    .half_phase   (half_phase),
    .lp_req_valid (lp_req_valid),
    .lp_req_ready (lp_req_ready),
    .lp_req_data  (lp_req_data),
    .lookup_valid (lookup_valid),
    .lookup_addr  (lookup_addr),
    .in_valid     (in_valid),
    .in_op        (in_op),
    .in_requester (in_requester),
    .in_cycle     (in_cycle),
    .in_be        (in_be),
    .in_addr      (in_addr),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .drain        (1'b0),
    .close_toggle (1'b0)
  );

  // Every access hits a two-link route and the links always have room, so
  // only sb_ok holds the head.
  dmu_issue u_issue (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_enable     (1'b0),
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_requester    (in_requester),
    .in_cycle        (in_cycle),
    .in_be           (in_be),
    .in_addr         (in_addr),
    .in_data         (in_data),
    .in_route_hit    (1'b1),
    .in_route_chip   (6'd1),
    .in_route_links  (2'b11),
    .in_credit       (in_credit),
    .cycle_now       (8'd0),
    .close_busy      (1'b0),
    .close_valid     (close_valid),
    .close_match     (close_match),
    .sb_valid        (sb_valid),
    .sb_bank         (sb_bank),
    .sb_waddr        (sb_waddr),
    .sb_tag          (sb_tag),
    .sb_ok           (sb_ok),
    .sb_hit          (1'b0),
    .link_room       (2'b11),
    .link_level      ('0),
    .retire          (retire),
    .alloc_pointer   (alloc_pointer),
    .tags_in_flight  (tags_in_flight),
    .issue_valid     (issue_valid),
    .issue_send      (issue_send),
    .issue_failed    (issue_failed),
    .issue_status    (issue_status),
    .issue_tag       (issue_tag),
    .issue_gen       (issue_gen),
    .issue_op        (issue_op),
    .issue_requester (issue_requester),
    .issue_be        (issue_be),
    .issue_waddr     (issue_waddr),
    .issue_data      (issue_data),
    .issue_chip      (issue_chip),
    .issue_link      (issue_link)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%.1f ns ERROR: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #20000.0;
    fail("watchdog: run longer than 20000 ns");
    finish_run();
  end

  // LOCAL PORT DRIVER
  // Every access is a read whose address holds its acceptance number, offered
  // in every clk_half cycle.
  bit offering = 0;
  int accepted = 0;

  function automatic logic [127:0] access(input int number);
    return {2'd0, 6'(number), 8'd0, 8'hFF, 40'(number) << 3, 64'(number)};
  endfunction

  initial begin : local_port
    forever begin
      @(posedge clk_half);
      if (lp_req_valid && lp_req_ready === 1'b1)
        accepted++;
      #(0.1 * PERIOD);
      lp_req_valid = offering;
      lp_req_data = access(accepted);
    end
  end

  // ISSUE MONITOR
  // A run is a stretch of clk_core cycles with the issue register loaded in
  // each. The checks sample just after each clk_core edge.
  int issued = 0;
  int run_length = 0;
  int run_first_tag = 0;
  int run_last_tag = 0;
  int stall_cycles = 0;
  string stall_phase = "";
  int window_longest = 0;
  int window_first_tag = 0;
  int window_last_tag = 0;
  int longest = 0;

  function automatic void end_run();
    if (run_length > DRAIN_MAX)
      fail($sformatf("the head issued in %0d consecutive clk_core cycles (tags %0d to %0d) after sb_ok was low for %0d cycles from %s, limit %0d",
                     run_length, run_first_tag, run_last_tag, stall_cycles, stall_phase, DRAIN_MAX));
    run_length = 0;
  endfunction

  function automatic void observe_issue();
    retire = tags_in_flight > IN_FLIGHT;
    if (issue_valid !== 1'b1) begin
      end_run();
      return;
    end
    if (issue_waddr !== WADDR_BITS'(issued) || issue_failed !== 1'b0 || issue_send !== 1'b1)
      fail($sformatf("tag %0d issued access %0d (failed %b, send %b), expected access %0d", issue_tag,
                     issue_waddr, issue_failed, issue_send, issued));
    issued++;
    if (run_length == 0)
      run_first_tag = issue_tag;
    run_last_tag = issue_tag;
    run_length++;
    if (run_length > window_longest) begin
      window_longest = run_length;
      window_first_tag = run_first_tag;
      window_last_tag = run_last_tag;
    end
    if (run_length > longest)
      longest = run_length;
  endfunction

  always @(posedge clk_core) begin
    #(0.1 * PERIOD);
    if (!core_rst)
      observe_issue();
  end

  // STALLS
  // sb_ok is set just after a clk_core edge and holds the head at the next
  // edges, starting on a clk_half edge or between two.
  task automatic stall(input int cycles, input bit on_half_edge);
    @(posedge clk_core);
    #(0.1 * PERIOD);
    if ((clk_half === 1'b0) != on_half_edge) begin
      @(posedge clk_core);
      #(0.1 * PERIOD);
    end
    stall_cycles = cycles;
    stall_phase = on_half_edge ? "a clk_half edge" : "between clk_half edges";
    window_longest = 0;
    sb_ok = 0;
    repeat (cycles) @(posedge clk_core);
    #(0.1 * PERIOD);
    sb_ok = 1;
    repeat (RECOVERY) @(posedge clk_core);
    $display("drain after sb_ok low for %0d cycles from %s: %0d consecutive issues, tags %0d to %0d",
             cycles, stall_phase, window_longest, window_first_tag, window_last_tag);
  endtask

  initial begin : run
    repeat (4) @(posedge clk_core);
    #(0.1 * PERIOD);
    divider_rst = 0;
    repeat (8) @(posedge clk_half);
    #(0.1 * PERIOD);
    core_rst = 0;
    half_rst = 0;
    offering = 1;
    repeat (RECOVERY) @(posedge clk_core);
    if (issued == 0)
      fail("no access issued at full rate");

    for (int cycles = 1; cycles <= STALL_LONGEST; cycles++) begin
      stall(cycles, 1);
      stall(cycles, 0);
    end

    offering = 0;
    repeat (RECOVERY) @(posedge clk_core);
    $display("accepted %0d, issued %0d, longest run of issue cycles %0d", accepted, issued, longest);
    if (issued != accepted)
      fail($sformatf("%0d accesses accepted and %0d issued", accepted, issued));
    if (longest < DRAIN_MAX)
      fail($sformatf("the longest run of issue cycles was %0d, so the run never reached the drain of %0d",
                     longest, DRAIN_MAX));
    finish_run();
  end

endmodule
