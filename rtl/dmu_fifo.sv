// Small first-in first-out queue held in flops.
module dmu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       valid,
  output logic [WIDTH-1:0]           data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        slots [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  assign valid = count != 0;
  assign data = slots[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{($clog2(DEPTH+1)-1){1'b0}}, push} - {{($clog2(DEPTH+1)-1){1'b0}}, pop};
    end
  end

  // SLOT CLOCK GATES
  logic [DEPTH-1:0] slot_enable;
  logic [DEPTH-1:0] slot_clk;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    assign slot_enable[slot] = push & (write_pointer == POINTER_BITS'(slot));

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (test_enable),
      .gclk        (slot_clk[slot])
    );

    logic [WIDTH-1:0] slot_q;

    always_ff @(posedge slot_clk[slot]) begin
      slot_q <= push_data;
    end

    assign slots[slot] = slot_q;
  end

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state. A bit starts at 0 in
  // simulation, and synthesis removes the flag because only the checks read
  // it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
    if (reset_seen && !rst && !test_enable) begin
      assert (!(push && !pop && count == DEPTH[$clog2(DEPTH+1)-1:0]))
        else $error("dmu_fifo: push while full");
      assert (!(pop && count == 0))
        else $error("dmu_fifo: pop while empty");
      for (int slot = 0; slot < DEPTH; slot++) begin
        assert (!(push && write_pointer == slot) || slot_enable[slot])
          else $error("dmu_fifo: slot %0d written behind a closed gate", slot);
        assert (!slot_enable[slot] || (push && write_pointer == slot))
          else $error("dmu_fifo: gate of slot %0d open without a write", slot);
      end
    end
  end

endmodule
