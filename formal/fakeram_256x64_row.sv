// The 256 x 64 single-port SRAM reduced to one bit of one row, for proofs about one address.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out,
  input  logic [63:0] any_word
);

  // The kept row and bit start from any value and never change. The wrapper
  // leaves any_word unconnected, so the proof drives it freely in every
  // cycle, and every other bit, every other row and the read port after a
  // write take their values from it.
  logic [7:0] kept_row;
  logic [5:0] kept_bit;
  logic       kept_value;
  logic       read_value;

  always_ff @(posedge clk) begin
    kept_row <= kept_row;
    kept_bit <= kept_bit;
    if (ce_in && we_in && addr_in == kept_row) begin
      kept_value <= wd_in[kept_bit];
    end
    if (ce_in) begin
      read_value <= !we_in && addr_in == kept_row ? kept_value : any_word[kept_bit];
    end
  end

  always_comb begin
    rd_out = any_word;
    rd_out[kept_bit] = read_value;
  end

endmodule
