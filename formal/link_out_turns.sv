// Turn-taking check bound into the output stage of a transmit link.
module link_out_turns_check (
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic load,
  input logic data_pending,
  input logic slot_valid,
  input logic access_waiting,
  input logic slot_take,
  input logic take_access
);

  logic choice;
  logic slot_passed;
  logic access_passed;
  logic reset_seen;

  initial reset_seen = 1'b0;

  // Functional mode
  always_comb begin
    assume (!test_enable);
  end

  assign choice = load && !data_pending;

  // PASSED OVER AT A CHOICE WHILE WAITING
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (rst || !slot_valid || (choice && slot_take)) begin
      slot_passed <= 1'b0;
    end else if (choice) begin
      slot_passed <= 1'b1;
    end
    if (rst || !access_waiting || (choice && take_access)) begin
      access_passed <= 1'b0;
    end else if (choice) begin
      access_passed <= 1'b1;
    end
  end

  // TURNS
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(choice && (slot_valid || access_waiting)) || slot_take || take_access);
      assert (!(slot_take && take_access));
      assert (!(choice && slot_passed && slot_valid) || slot_take);
      assert (!(choice && access_passed && access_waiting) || take_access);
    end
  end

endmodule

bind dmu_link_out link_out_turns_check u_turns_check (.*);
