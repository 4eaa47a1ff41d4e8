// Two-clock flit buffer between a receive clock and clk_core.
module dmu_elastic_buffer (
  input  logic        clk_rx,
  input  logic        rx_rst,
  input  logic        write_valid,
  input  logic [63:0] write_word0,
  input  logic [63:0] write_word1,
  output logic        write_hold,

  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_enable,
  output logic        read_available,
  input  logic        read_enable,
  output logic [63:0] read_word0,
  output logic [63:0] read_word1,
  output logic        read_flush,
  output logic        overflow
);

  localparam int ADDRESS_BITS = 6;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int RESET_HOLD_CYCLES = 8;
  localparam int HOLD_COUNT_BITS = $clog2(RESET_HOLD_CYCLES + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic read_reset;
  logic write_cleared;
  logic rx_reset_request;
  logic overflow_toggle;

  // CROSSINGS INTO CLK_RX
  logic read_reset_rx;
  logic [POINTER_BITS-1:0] read_gray_rx;

  dmu_sync #(.WIDTH(1)) u_read_reset_sync (
    .clk (clk_rx),
    .d   (read_reset),
    .q   (read_reset_rx)
  );

  dmu_sync #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk (clk_rx),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  // CROSSINGS INTO CLK_CORE
  logic rx_reset_core;
  logic write_cleared_core;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic overflow_toggle_core;

  dmu_sync #(.WIDTH(1)) u_rx_reset_sync (
    .clk (clk),
    .d   (rx_reset_request),
    .q   (rx_reset_core)
  );

  dmu_sync #(.WIDTH(1)) u_write_cleared_sync (
    .clk (clk),
    .d   (write_cleared),
    .q   (write_cleared_core)
  );

  dmu_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  dmu_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  // WRITE SIDE RESET
  // The write pointer is cleared only while the read side is seen in reset, and
  // writing resumes only after the read side is seen released, so neither Gray
  // pointer ever moves by more than one code while the other side uses it.
  always_ff @(posedge clk_rx) begin
    rx_reset_request <= rx_rst;
    write_hold <= rx_rst | read_reset_rx;
    write_cleared <= read_reset_rx;
  end

  // WRITE SIDE
  logic full;
  logic write_enable;
  logic [POINTER_BITS-1:0] write_pointer_next;

  assign full = write_gray == {~read_gray_rx[POINTER_BITS-1:POINTER_BITS-2], read_gray_rx[POINTER_BITS-3:0]};
  assign write_enable = write_valid & ~write_hold & ~full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge clk_rx) begin
    if (read_reset_rx) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_rx) begin
    if (read_reset_rx) begin
      overflow_toggle <= 1'b0;
    end else if (write_valid & ~write_hold & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // STORAGE
  dmu_sram_2p_64x64 u_word0 (
    .wclk  (clk_rx),
    .test_enable (test_enable),
    .we    (write_enable),
    .waddr (write_pointer[ADDRESS_BITS-1:0]),
    .wdata (write_word0),
    .rclk  (clk),
    .re    (read_enable),
    .raddr (read_pointer[ADDRESS_BITS-1:0]),
    .rdata (read_word0)
  );

  dmu_sram_2p_64x64 u_word1 (
    .wclk  (clk_rx),
    .test_enable (test_enable),
    .we    (write_enable),
    .waddr (write_pointer[ADDRESS_BITS-1:0]),
    .wdata (write_word1),
    .rclk  (clk),
    .re    (read_enable),
    .raddr (read_pointer[ADDRESS_BITS-1:0]),
    .rdata (read_word1)
  );

  // READ SIDE RESET
  // The read side is released only after the write side has reported a cleared
  // pointer for RESET_HOLD_CYCLES in a row. A stale acknowledge from an earlier
  // reset therefore cannot release it, and the cleared overflow toggle has
  // arrived before the overflow pulse is unmasked.
  logic [HOLD_COUNT_BITS-1:0] reset_hold_count;
  logic reset_hold_done;

  assign reset_hold_done = reset_hold_count == HOLD_COUNT_BITS'(RESET_HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (core_rst | rx_reset_core) begin
      read_reset <= 1'b1;
      reset_hold_count <= '0;
    end else if (read_reset) begin
      if (!write_cleared_core) begin
        reset_hold_count <= '0;
      end else if (!reset_hold_done) begin
        reset_hold_count <= reset_hold_count + 1'b1;
      end
      if (reset_hold_done & (write_gray_core == '0)) begin
        read_reset <= 1'b0;
      end
    end
  end

  assign read_flush = read_reset;

  // READ SIDE
  logic [POINTER_BITS-1:0] read_pointer_next;

  assign read_available = ~read_reset & (read_gray != write_gray_core);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // OVERFLOW PULSE
  logic overflow_toggle_seen;

  always_ff @(posedge clk) begin
    overflow_toggle_seen <= overflow_toggle_core;
    overflow <= (overflow_toggle_seen ^ overflow_toggle_core) & ~read_reset;
  end

  // CHECKS
  // Scan shift leaves any state, so the check waits for the core reset after it.
  bit shifted;

  always_ff @(posedge clk) begin
    if (test_enable) begin
      shifted <= 1'b1;
    end else if (core_rst) begin
      shifted <= 1'b0;
    end
    if (read_enable && !shifted && !test_enable) begin
      assert (read_available);
    end
  end

endmodule
