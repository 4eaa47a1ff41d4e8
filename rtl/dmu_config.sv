// Register file on clk_core, reached from the ring through a request and acknowledge pair.
module dmu_config
  import dmu_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_rst,
  input  logic                    scan_en,

  input  logic                    stage_req,      // clk_ring
  input  logic                    stage_open,     // clk_ring
  input  logic                    stage_write,    // clk_ring, held while stage_req is high
  input  logic [7:0]              stage_addr,
  input  logic [31:0]             stage_data,
  output logic                    stage_ack,
  output logic [31:0]             stage_result,
  input  logic                    ring_active,    // clk_ring

  output logic [ROUTES-1:0]       route_valid,
  output logic [ROUTES-1:0][39:0] route_base,
  output logic [ROUTES-1:0][39:0] route_limit,
  output logic [ROUTES-1:0][5:0]  route_chip,
  output logic [ROUTES-1:0][1:0]  route_links,
  output logic [19:0]             timeout,

  input  logic                    stat_crc_err,
  input  logic                    stat_drop,
  input  logic                    stat_resend,
  input  logic                    stat_close_drop,
  input  logic [1:0]              overflow,
  input  logic [7:0]              cycle_now,
  input  logic [9:0]              tags_in_flight
);

  // HANDSHAKE
  logic        req_seen;
  logic        open_seen;
  logic        active_seen;
  logic        armed_q;
  logic        request;
  logic        execute_q;
  logic        ack_q;
  logic        replay_q;
  logic        redo_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] data_q;
  logic [31:0] result_q;
  logic [31:0] read_word;

  dmu_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_core),
    .d   (stage_req),
    .q   (req_seen)
  );

  dmu_sync #(.WIDTH(1)) u_open_sync (
    .clk (clk_core),
    .d   (stage_open),
    .q   (open_seen)
  );

  dmu_sync #(.WIDTH(1)) u_active_sync (
    .clk (clk_core),
    .d   (ring_active),
    .q   (active_seen)
  );

  // A request counts only after it has been seen low, or the ring seen out of reset, since the
  // core reset. This keeps a ring still in reset from writing the route table, and lets a
  // handshake left open by the core reset complete.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      armed_q <= 1'b0;
    end else if (!req_seen || active_seen) begin
      armed_q <= 1'b1;
    end
  end

  assign request = req_seen & armed_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      execute_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (execute_q) begin
      execute_q <= 1'b0;
      ack_q <= 1'b1;
    end else if (ack_q) begin
      ack_q <= request;
    end else begin
      execute_q <= request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request && !ack_q && !execute_q) begin
      write_q <= stage_write;
      addr_q <= stage_addr;
      data_q <= stage_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (execute_q && !write_q) begin
      result_q <= read_word;
    end
  end

  assign stage_ack = ack_q;
  assign stage_result = result_q;

  // WRITE DECODE
  logic       write_strobe;
  logic       route_write;
  logic [3:0] entry_select;
  logic [2:0] word_select;

  assign write_strobe = (execute_q & write_q & armed_q) | (redo_q & ~core_rst);
  assign route_write = write_strobe & ~addr_q[7];
  assign entry_select = addr_q[6:3];
  assign word_select = addr_q[2:0];

  // WRITE REPLAY
  // A core reset clears the registers, also one written by a handshake that
  // is still open, and the ring may close that handshake while the core is in
  // reset. So a write is held for replay until the ring is seen closed, and
  // runs again from the held access in the first cycle after the reset. The
  // ring's own reset drops the replay, as it drops the frame.
  always_ff @(posedge clk_core) begin
    if (!active_seen) begin
      replay_q <= 1'b0;
    end else if (write_strobe) begin
      replay_q <= 1'b1;
    end else if (!open_seen && !core_rst && !redo_q) begin
      replay_q <= 1'b0;
    end
  end

  // The held access can be a READ taken after the kept write's handshake
  // closed, while a long core reset kept the core from seeing it close.
  always_ff @(posedge clk_core) begin
    redo_q <= core_rst & replay_q & write_q;
  end

  // ROUTE TABLE
  // Each word has its own clock gate. The gate is also open during reset, because the table
  // uses synchronous reset.
  for (genvar entry = 0; entry < ROUTES; entry++) begin : g_entry
    logic [4:0] word_enable;
    logic [4:0] word_clk;

    for (genvar word = 0; word < 5; word++) begin : g_word
      assign word_enable[word] = core_rst | (route_write & (entry_select == 4'(entry)) & (word_select == 3'(word)));

      dmu_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (word_enable[word]),
        .test_enable (scan_en),
        .gclk        (word_clk[word])
      );
    end

    logic [31:0] base_low_q;
    logic [7:0]  base_high_q;
    logic [31:0] limit_low_q;
    logic [7:0]  limit_high_q;
    logic [8:0]  control_q;

    always_ff @(posedge word_clk[ROUTE_BASE_LO]) begin
      base_low_q <= core_rst ? '0 : data_q;
    end

    always_ff @(posedge word_clk[ROUTE_BASE_HI]) begin
      base_high_q <= core_rst ? '0 : data_q[7:0];
    end

    always_ff @(posedge word_clk[ROUTE_LIMIT_LO]) begin
      limit_low_q <= core_rst ? '0 : data_q;
    end

    always_ff @(posedge word_clk[ROUTE_LIMIT_HI]) begin
      limit_high_q <= core_rst ? '0 : data_q[7:0];
    end

    always_ff @(posedge word_clk[ROUTE_CTRL]) begin
      control_q <= core_rst ? '0 : {data_q[13:8], data_q[2:0]};
    end

    assign route_base[entry] = {base_high_q, base_low_q};
    assign route_limit[entry] = {limit_high_q, limit_low_q};
    assign route_chip[entry] = control_q[8:3];
    assign route_links[entry] = control_q[2:1];
    assign route_valid[entry] = control_q[0];
  end

  // TIMEOUT
  logic [19:0] timeout_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      timeout_q <= 20'(TIMEOUT_RESET);
    end else if (write_strobe && addr_q == REG_TIMEOUT) begin
      timeout_q <= data_q[19:0];
    end
  end

  assign timeout = timeout_q;

  // STATUS COUNTERS
  localparam int STATS = 5;

  logic [STATS-1:0]       event_q;
  logic                   overflow_both_q;
  logic [STATS-1:0][1:0]  step;
  logic [STATS-1:0][15:0] count_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      event_q <= '0;
      overflow_both_q <= 1'b0;
    end else begin
      event_q <= {stat_close_drop, overflow[0] | overflow[1], stat_resend, stat_drop, stat_crc_err};
      overflow_both_q <= overflow[0] & overflow[1];
    end
  end

  // Counter k sits at REG_STAT_CRC_ERR + k. Both links can overflow in one cycle.
  always_comb begin
    for (int stat = 0; stat < STATS; stat++) begin
      step[stat] = {1'b0, event_q[stat]};
    end
    step[3] = {overflow_both_q, event_q[3] & ~overflow_both_q};
  end

  for (genvar stat = 0; stat < STATS; stat++) begin : g_stat
    logic [16:0] sum;

    assign sum = {1'b0, count_q[stat]} + 17'(step[stat]);

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        count_q[stat] <= '0;
      end else if (write_strobe && addr_q == REG_STAT_CRC_ERR + 8'(stat)) begin
        count_q[stat] <= 16'(step[stat]);
      end else begin
        count_q[stat] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // REVISION
  // Each bit comes from a tie cell of its own, so that a metal change can
  // give the register another value.
  localparam logic [7:0] REVISION = {REVISION_MAJOR, REVISION_MINOR};

  logic [7:0] revision_bits;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    dmu_tie #(.VALUE(REVISION[bit_index])) u_tie (
      .value (revision_bits[bit_index])
    );
  end

  // READ MUX
  logic [31:0] route_word;

  always_comb begin
    route_word = '0;
    case (word_select)
      ROUTE_BASE_LO: route_word = route_base[entry_select][31:0];
      ROUTE_BASE_HI: route_word = {24'd0, route_base[entry_select][39:32]};
      ROUTE_LIMIT_LO: route_word = route_limit[entry_select][31:0];
      ROUTE_LIMIT_HI: route_word = {24'd0, route_limit[entry_select][39:32]};
      ROUTE_CTRL: route_word = {18'd0, route_chip[entry_select], 5'd0, route_links[entry_select], route_valid[entry_select]};
      default: ;
    endcase
  end

  always_comb begin
    read_word = '0;
    if (!addr_q[7]) begin
      read_word = route_word;
    end else begin
      case (addr_q)
        REG_TIMEOUT: read_word = {12'd0, timeout_q};
        REG_CYCLE: read_word = {6'd0, tags_in_flight, 8'd0, cycle_now};
        REG_STAT_CRC_ERR: read_word = {16'd0, count_q[0]};
        REG_STAT_DROP: read_word = {16'd0, count_q[1]};
        REG_STAT_RESEND: read_word = {16'd0, count_q[2]};
        REG_STAT_OVERFLOW: read_word = {16'd0, count_q[3]};
        REG_STAT_CLOSE_DROP: read_word = {16'd0, count_q[4]};
        REG_REVISION: read_word = {24'd0, revision_bits};
        default: ;
      endcase
    end
  end

endmodule
