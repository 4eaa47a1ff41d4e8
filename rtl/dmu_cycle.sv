// Design-cycle number, CLOSE handling and cycle advance.
module dmu_cycle
  import dmu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,    // read by the checks only

  // CLOSE FROM THE HEAD REGISTER
  input  logic       close_valid,
  input  logic       close_match,
  output logic       close_busy,

  // ACCESSES OF THE CYCLE
  input  logic       issued,
  input  logic       answered,

  // OUTPUTS
  output logic [7:0] cycle_now,
  output logic       adv_valid,
  output logic [7:0] adv_cycle,
  output logic       close_toggle,
  output logic       stat_close_drop
);

  // ACCESSES NOT YET DONE
  // Failed accesses are done at allocation and are not counted.
  logic [9:0] undone;

  always_ff @(posedge clk) begin
    if (rst) begin
      undone <= '0;
    end else begin
      undone <= undone + {9'd0, issued} - {9'd0, answered};
    end
  end

  // CLOSE AND ADVANCE
  logic advance;

  assign advance = close_busy && undone == 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_now <= '0;
      close_busy <= 1'b0;
      close_toggle <= 1'b0;
      adv_valid <= 1'b0;
      stat_close_drop <= 1'b0;
    end else begin
      adv_valid <= advance;
      stat_close_drop <= close_valid && !close_match;
      if (advance) begin
        cycle_now <= cycle_now + 1'b1;
        close_busy <= 1'b0;
        close_toggle <= !close_toggle;
      end else if (close_valid && close_match) begin
        close_busy <= 1'b1;
      end else if (close_valid) begin
        close_toggle <= !close_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      adv_cycle <= cycle_now;
    end
  end

  // CHECKS
  // Scan shift leaves any state, so the checks wait for the reset after it.
  bit shifted;

  always_ff @(posedge clk) begin
    if (test_enable) begin
      shifted <= 1'b1;
    end else if (rst) begin
      shifted <= 1'b0;
    end
    if (!rst && !shifted && !test_enable) begin
      assert (!(answered && undone == 0 && !issued))
        else $error("dmu_cycle: answer with no access outstanding");
      assert (!(close_valid && close_busy))
        else $error("dmu_cycle: CLOSE while a CLOSE is pending");
    end
  end

endmodule
