// Outstanding-request table in four single-port banks interleaved on tag[1:0].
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

  logic [3:0]  alloc_here;
  logic [3:0]  retire_here;
  logic [3:0]  send_here;
  logic [3:0]  ce_a;
  logic [3:0]  ce_b;
  logic [6:0]  address [4];
  logic [63:0] read_a [4];
  logic [63:0] read_b [4];

  // BANK PORT PRIORITY
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      alloc_here[bank] = alloc_valid && alloc_tag[1:0] == bank[1:0];
      retire_here[bank] = retire_request && retire_tag[1:0] == bank[1:0] && !alloc_here[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      send_here[bank] = send_valid && send_tag[1:0] == bank[1:0];
      ce_a[bank] = alloc_here[bank] || retire_here[bank] || send_here[bank];
      ce_b[bank] = alloc_here[bank] || send_here[bank];
      if (alloc_here[bank]) begin
        address[bank] = alloc_tag[TAG_BITS-1:2];
      end else if (retire_here[bank]) begin
        address[bank] = retire_tag[TAG_BITS-1:2];
      end else begin
        address[bank] = send_tag[TAG_BITS-1:2];
      end
    end
  end

  assign bank_busy = alloc_here | retire_here;
  assign retire_grant = |retire_here;

  // MACROS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dmu_sram_sp_128x64 u_word_a (
      .clk   (clk),
      .test_enable (test_enable),
      .ce    (ce_a[bank]),
      .we    (alloc_here[bank]),
      .addr  (address[bank]),
      .wdata (alloc_word_a),
      .rdata (read_a[bank])
    );

    dmu_sram_sp_128x64 u_word_b (
      .clk   (clk),
      .test_enable (test_enable),
      .ce    (ce_b[bank]),
      .we    (alloc_here[bank]),
      .addr  (address[bank]),
      .wdata (alloc_word_b),
      .rdata (read_b[bank])
    );
  end

  // READ DATA
  logic [1:0] retire_bank;
  logic [1:0] send_bank;

  always_ff @(posedge clk) begin
    if (retire_grant) begin
      retire_bank <= retire_tag[1:0];
    end
    if (send_valid) begin
      send_bank <= send_tag[1:0];
    end
  end

  assign retire_word_a = read_a[retire_bank];
  assign send_word_a = read_a[send_bank];
  assign send_word_b = read_b[send_bank];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(|(send_here & bank_busy)))
        else $error("dmu_ost: send granted into a busy bank");
    end
  end

endmodule
