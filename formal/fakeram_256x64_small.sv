// The 256 x 64 single-port SRAM cut to four rows, for the OST gate proof.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Both sides of the proof use this model, and the proof asks only on which
  // edges the memory is clocked. The OST decides that from its control inputs
  // and never from stored data, so a read or write behind a shut gate shows at
  // the read port with four rows as it would with 256.
  logic [63:0] memory [4];  // rows on addr_in[1:0]

  // A write leaves the read port unknown, as in the full model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in[1:0]] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in[1:0]];
      end
    end
  end

endmodule
