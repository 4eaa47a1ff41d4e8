// Configuration ring stage with one staged register access toward clk_core.
module dmu_ring
  import dmu_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        core_rst,       // clk_core

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        stage_req,
  output logic        stage_open,     // from the request until the acknowledge is seen low
  output logic        stage_write,
  output logic [7:0]  stage_addr,
  output logic [31:0] stage_data,
  input  logic        stage_ack,      // clk_core
  input  logic [31:0] stage_result,   // clk_core, held while stage_ack is high
  output logic        ring_active     // low while the ring is in reset
);

  // SYNCHRONISERS
  logic core_in_reset;
  logic ack_seen;

  dmu_sync #(.WIDTH(2)) u_sync (
    .clk (clk_ring),
    .d   ({core_rst, stage_ack}),
    .q   ({core_in_reset, ack_seen})
  );

  // FRAME POSITION
  // After a ring reset the input counts only from its first idle byte, so that counting
  // never starts inside a frame.
  logic       aligned_q;
  logic       byte_valid;
  logic [2:0] position_q;
  logic       last_byte;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      aligned_q <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned_q <= 1'b1;
    end
  end

  assign byte_valid = ring_in_valid & aligned_q;
  assign last_byte = byte_valid & (position_q == 3'(RING_FRAME_BYTES - 1));

  always_ff @(posedge clk_ring) begin
    if (ring_rst || !byte_valid || last_byte) begin
      position_q <= '0;
    end else begin
      position_q <= position_q + 3'd1;
    end
  end

  // FRAME DECISIONS
  logic       addressed_q;
  logic       stage_taken_q;
  logic       fetch_taken_q;
  logic       req_q;
  logic       open_q;
  logic       write_q;
  logic [31:0] result_q;
  logic       result_valid_q;
  logic       command_byte;
  logic       claimable;
  logic       staging_free;
  logic       take_stage;
  logic       take_fetch;

  assign command_byte = byte_valid & (position_q == 3'd1);
  assign claimable = command_byte & addressed_q & ~ring_in_data[7];
  assign staging_free = ~req_q & ~ack_seen & ~core_in_reset;
  assign take_stage = claimable & staging_free & ((ring_in_data[1:0] == RING_WRITE) | (ring_in_data[1:0] == RING_READ));
  assign take_fetch = claimable & result_valid_q & (ring_in_data[1:0] == RING_FETCH);

  always_ff @(posedge clk_ring) begin
    if (ring_rst || !byte_valid) begin
      addressed_q <= 1'b0;
      stage_taken_q <= 1'b0;
      fetch_taken_q <= 1'b0;
    end else if (position_q == 3'd0) begin
      addressed_q <= ring_in_data == 8'd0;
      stage_taken_q <= 1'b0;
      fetch_taken_q <= 1'b0;
    end else if (position_q == 3'd1) begin
      stage_taken_q <= take_stage;
      fetch_taken_q <= take_fetch;
    end
  end

  // STAGING REGISTER
  logic [7:0]  addr_q;
  logic [31:0] data_q;

  always_ff @(posedge clk_ring) begin
    if (take_stage) begin
      write_q <= ring_in_data[1:0] == RING_WRITE;
    end
    if (stage_taken_q && byte_valid) begin
      case (position_q)
        3'd2: addr_q <= ring_in_data;
        3'd3: data_q[31:24] <= ring_in_data;
        3'd4: data_q[23:16] <= ring_in_data;
        3'd5: data_q[15:8] <= ring_in_data;
        3'd6: data_q[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // HANDSHAKE AND READ RESULT
  // A staged access starts only once the last byte of its frame has arrived, so a frame that
  // is cut short leaves nothing behind.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      req_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else if (stage_taken_q && last_byte) begin
      req_q <= 1'b1;
      result_valid_q <= result_valid_q & write_q;
    end else if (fetch_taken_q && last_byte) begin
      result_valid_q <= 1'b0;
    end else if (req_q && ack_seen) begin
      req_q <= 1'b0;
      result_valid_q <= result_valid_q | ~write_q;
    end
  end

  // OPEN HANDSHAKE
  // The core side runs a write again after a core reset while this is high,
  // because the reset can clear the register after the write but before the
  // handshake closes. It falls one edge after the acknowledge is seen low.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      open_q <= 1'b0;
    end else if (stage_taken_q && last_byte) begin
      open_q <= 1'b1;
    end else if (!req_q && !ack_seen) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (req_q && ack_seen && !write_q) begin
      result_q <= stage_result;
    end
  end

  // The core side reads this through its own synchroniser, so it comes from a register.
  logic active_q;

  always_ff @(posedge clk_ring) begin
    active_q <= ~ring_rst;
  end

  assign ring_active = active_q;
  assign stage_req = req_q;
  assign stage_open = open_q;
  assign stage_write = write_q;
  assign stage_addr = addr_q;
  assign stage_data = data_q;

  // OUTPUT BYTE
  logic [7:0] out_byte;
  logic [7:0] out_data_q;
  logic       out_valid_q;

  always_comb begin
    out_byte = ring_in_data;
    case (position_q)
      3'd0: out_byte = ring_in_data - 8'd1;
      3'd1: out_byte[7] = ring_in_data[7] | take_stage | take_fetch;
      3'd3: if (fetch_taken_q) out_byte = result_q[31:24];
      3'd4: if (fetch_taken_q) out_byte = result_q[23:16];
      3'd5: if (fetch_taken_q) out_byte = result_q[15:8];
      3'd6: if (fetch_taken_q) out_byte = result_q[7:0];
      default: ;
    endcase
    if (!byte_valid) begin
      out_byte = '0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= byte_valid;
      out_data_q <= out_byte;
    end
  end

  assign ring_out_valid = out_valid_q & ~ring_rst;
  assign ring_out_data = out_data_q & {8{~ring_rst}};

endmodule
