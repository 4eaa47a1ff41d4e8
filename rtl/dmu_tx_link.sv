// Transmit queue and word serialiser of one link.
module dmu_tx_link
  import dmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        flit_valid,
  output logic        flit_ready,
  input  logic [95:0] flit_payload,
  output logic [3:0]  queued,

  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sof
);

  localparam int POINTER_BITS = $clog2(TX_QUEUE_DEPTH);

  // QUEUE
  logic [95:0] queue [TX_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic push;
  logic pop;
  logic [95:0] head;

  assign flit_ready = (count != (POINTER_BITS+1)'(TX_QUEUE_DEPTH)) & ~rst;
  assign push = flit_valid & flit_ready;
  assign head = queue[read_pointer];

  logic [TX_QUEUE_DEPTH-1:0] entry_enable;
  logic [TX_QUEUE_DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < TX_QUEUE_DEPTH; entry++) begin : g_entry
    assign entry_enable[entry] = push & (write_pointer == POINTER_BITS'(entry));

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (test_enable),
      .gclk        (entry_clk[entry])
    );

    logic [95:0] entry_q;

    always_ff @(posedge entry_clk[entry]) begin
      entry_q <= flit_payload;
    end

    assign queue[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign queued = 4'(count);

  // CRC OF THE HEAD FLIT
  logic [31:0] head_crc;

  dmu_crc32 u_crc (
    .payload (head),
    .crc     (head_crc)
  );

  // WORD SERIALISER
  // A flit pushed into an empty queue is the head in the next cycle, so its
  // first word reaches the pins one edge after the push without a separate bypass.
  logic second_word_pending;
  logic [63:0] second_word;

  logic second_word_enable;
  logic second_word_clk;

  assign pop = ~second_word_pending & (count != '0);
  assign second_word_enable = ~second_word_pending & (count != '0);

  dmu_clock_gate u_second_word_gate (
    .clk         (clk),
    .enable      (second_word_enable),
    .test_enable (test_enable),
    .gclk        (second_word_clk)
  );

  always_ff @(posedge second_word_clk) begin
    second_word <= {head[31:0], head_crc};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_word_pending <= 1'b0;
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
    end else if (second_word_pending) begin
      second_word_pending <= 1'b0;
      tx_data <= second_word;
      tx_valid <= 1'b1;
      tx_sof <= 1'b0;
    end else if (pop) begin
      second_word_pending <= 1'b1;
      tx_data <= head[95:32];
      tx_valid <= 1'b1;
      tx_sof <= 1'b1;
    end else begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
    end
  end

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
    if (reset_seen && !rst && !test_enable) begin
      for (int entry = 0; entry < TX_QUEUE_DEPTH; entry++) begin
        assert (!(flit_valid && flit_ready && write_pointer == entry) || entry_enable[entry])
          else $error("dmu_tx_link: entry %0d written behind a closed gate", entry);
        assert (!entry_enable[entry] || (flit_valid && flit_ready && write_pointer == entry))
          else $error("dmu_tx_link: gate of entry %0d open without a write", entry);
      end
      assert (!pop || second_word_enable)
        else $error("dmu_tx_link: second word written behind a closed gate");
      assert (!second_word_enable || pop)
        else $error("dmu_tx_link: gate of second word open without a write");
    end
  end

endmodule
