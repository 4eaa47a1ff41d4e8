// Outstanding-request table in two single-port banks interleaved on tag[0].
module dmu_ost
  import dmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // ALLOCATE WRITE
  input  logic                alloc_valid,
  input  logic [TAG_BITS-1:0] alloc_tag,
  input  logic [63:0]         alloc_word_a,
  input  logic [63:0]         alloc_word_b,

  // RETIRE READ
  input  logic                retire_request,
  input  logic [TAG_BITS-1:0] retire_tag,
  output logic                retire_grant,
  output logic [63:0]         retire_word_a,

  // SEND READ
  output logic [3:0]          bank_busy,
  input  logic                send_valid,
  input  logic [TAG_BITS-1:0] send_tag,
  output logic [63:0]         send_word_a,
  output logic [63:0]         send_word_b
);

  localparam int BANKS = 2;
  localparam int ROW_BITS = TAG_BITS - 1;

  logic [BANKS-1:0]    alloc_here;
  logic [BANKS-1:0]    retire_here;
  logic [BANKS-1:0]    send_here;
  logic [BANKS-1:0]    bank_taken;
  logic [BANKS-1:0]    ce;
  logic [ROW_BITS-1:0] address [BANKS];
  logic [63:0]         read_a [BANKS];
  logic [63:0]         read_b [BANKS];

  // BANK PORT PRIORITY
  // Two banks on tag[0], addressed by tag[8:1]. Words A and B of a tag stand
  // in the same row of the bank's two memories and are read together.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_here[bank] = alloc_valid && alloc_tag[0] == bank[0];
      retire_here[bank] = retire_request && retire_tag[0] == bank[0] && !alloc_here[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      send_here[bank] = send_valid && send_tag[0] == bank[0];
      ce[bank] = alloc_here[bank] || retire_here[bank] || send_here[bank];
      if (alloc_here[bank]) begin
        address[bank] = alloc_tag[TAG_BITS-1:1];
      end else if (retire_here[bank]) begin
        address[bank] = retire_tag[TAG_BITS-1:1];
      end else begin
        address[bank] = send_tag[TAG_BITS-1:1];
      end
    end
  end

  // The send arbiter keeps its four candidates on tag[1:0]; candidates 0 and
  // 2 read bank 0, candidates 1 and 3 bank 1.
  assign bank_taken = alloc_here | retire_here;
  assign bank_busy = {bank_taken, bank_taken};
  assign retire_grant = |retire_here;

  // MACROS
  // A retire reads word A alone, so word B's memory is enabled only for an
  // allocate or a send.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dmu_sram_sp_256x64 u_word_a (
      .clk   (clk),
      .test_enable (test_enable),
      .ce    (ce[bank]),
      .we    (alloc_here[bank]),
      .addr  (address[bank]),
      .wdata (alloc_word_a),
      .rdata (read_a[bank])
    );

    dmu_sram_sp_256x64 u_word_b (
      .clk   (clk),
      .test_enable (test_enable),
      .ce    (alloc_here[bank] || send_here[bank]),
      .we    (alloc_here[bank]),
      .addr  (address[bank]),
      .wdata (alloc_word_b),
      .rdata (read_b[bank])
    );
  end

  // READ DATA
  logic retire_bank;
  logic send_bank;

  always_ff @(posedge clk) begin
    if (retire_grant) begin
      retire_bank <= retire_tag[0];
    end
    if (send_valid) begin
      send_bank <= send_tag[0];
    end
  end

  assign retire_word_a = read_a[retire_bank];
  assign send_word_a = read_a[send_bank];
  assign send_word_b = read_b[send_bank];

  // CHECKS
  // Scan shift leaves any state, so the check waits for the reset after it.
  bit shifted;

  always_ff @(posedge clk) begin
    if (test_enable) begin
      shifted <= 1'b1;
    end else if (rst) begin
      shifted <= 1'b0;
    end
    if (!rst && !shifted && !test_enable) begin
      assert (!(|(send_here & bank_taken)))
        else $error("dmu_ost: send granted into a busy bank");
    end
  end

endmodule
