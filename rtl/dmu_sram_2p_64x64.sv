// Two-port 64 x 64 register file with one write and one read port, each clocked only when used.
module dmu_sram_2p_64x64 (
  input  logic        wclk,
  input  logic        test_enable,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Every clock edge costs the macro the same energy, enabled or not, so each
  // port's gate opens on the port enable that qualifies the same edge, in the
  // port's own clock domain.
  logic write_clk;
  logic read_clk;

  dmu_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (we),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  dmu_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (re),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
