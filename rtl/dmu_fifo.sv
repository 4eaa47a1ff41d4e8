// Small first-in first-out queue held in flops.
module dmu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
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
    if (push) begin
      slots[write_pointer] <= push_data;
    end
  end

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

  // CHECKS
  // The checks wait for the first reset, because the state before it may be
  // random. A bit starts at 0 in simulation, and synthesis removes the flag
  // because only the checks read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      assert (!(push && !pop && count == DEPTH[$clog2(DEPTH+1)-1:0]))
        else $error("dmu_fifo: push while full");
      assert (!(pop && count == 0))
        else $error("dmu_fifo: pop while empty");
    end
  end

endmodule
