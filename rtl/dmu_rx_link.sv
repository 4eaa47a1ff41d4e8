// Receive side of one link, from the PHY words to checked flits on clk_core.
module dmu_rx_link (
  input  logic        clk_rx,
  input  logic        rx_rst,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sof,

  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_enable,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [95:0] rsp_payload,
  output logic        rsp_crc_ok,
  output logic        overflow
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_POINTER_BITS = $clog2(OUTPUT_DEPTH);

  // INPUT REGISTERS
  logic [63:0] rx_data_q;
  logic rx_valid_q;
  logic rx_sof_q;

  always_ff @(posedge clk_rx) begin
    rx_data_q <= rx_data;
    if (rx_rst) begin
      rx_valid_q <= 1'b0;
      rx_sof_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_sof_q <= rx_sof;
    end
  end

  // WORD PAIRING
  // A start word opens a flit and replaces any open half. The next valid word
  // without start completes it. A word without start and no open flit is dropped.
  logic flit_open;
  logic [63:0] first_word;
  logic first_word_enable;
  logic first_word_clk;
  logic write_valid;
  logic write_hold;

  assign write_valid = rx_valid_q & ~rx_sof_q & flit_open;
  assign first_word_enable = rx_valid_q & rx_sof_q;

  dmu_clock_gate u_first_word_gate (
    .clk         (clk_rx),
    .enable      (first_word_enable),
    .test_enable (test_enable),
    .gclk        (first_word_clk)
  );

  always_ff @(posedge first_word_clk) begin
    first_word <= rx_data_q;
  end

  always_ff @(posedge clk_rx) begin
    if (rx_rst | write_hold) begin
      flit_open <= 1'b0;
    end else if (rx_valid_q) begin
      flit_open <= rx_sof_q;
    end
  end

  // ELASTIC BUFFER
  logic read_available;
  logic read_enable;
  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic read_flush;

  dmu_elastic_buffer u_buffer (
    .clk_rx         (clk_rx),
    .rx_rst         (rx_rst),
    .test_enable    (test_enable),
    .write_valid    (write_valid),
    .write_word0    (first_word),
    .write_word1    (rx_data_q),
    .write_hold     (write_hold),
    .clk            (clk),
    .core_rst       (core_rst),
    .read_available (read_available),
    .read_enable    (read_enable),
    .read_word0     (read_word0),
    .read_word1     (read_word1),
    .read_flush     (read_flush),
    .overflow       (overflow)
  );

  // READ PIPELINE
  // Reads are issued only against free output slots, counting the two flits
  // that may still be in the macro and the capture register, so the pipeline
  // never stalls and rsp_ready only touches the output queue.
  logic macro_valid;
  logic capture_valid;
  logic [127:0] capture_flit;
  logic [OUTPUT_POINTER_BITS:0] reserved;
  logic output_push;
  logic output_pop;

  assign read_enable = read_available & (reserved != (OUTPUT_POINTER_BITS+1)'(OUTPUT_DEPTH));

  always_ff @(posedge clk) begin
    if (read_flush) begin
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      reserved <= '0;
    end else begin
      macro_valid <= read_enable;
      capture_valid <= macro_valid;
      reserved <= reserved + (OUTPUT_POINTER_BITS+1)'(read_enable) - (OUTPUT_POINTER_BITS+1)'(output_pop);
    end
  end

  logic capture_enable;
  logic capture_clk;

  assign capture_enable = macro_valid;

  dmu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_flit <= {read_word0, read_word1};
  end

  // CRC CHECK
  logic [31:0] capture_crc;

  dmu_crc32 u_crc (
    .payload (capture_flit[127:32]),
    .crc     (capture_crc)
  );

  // OUTPUT QUEUE
  logic [96:0] output_queue [OUTPUT_DEPTH];
  logic [OUTPUT_POINTER_BITS-1:0] output_write_pointer;
  logic [OUTPUT_POINTER_BITS-1:0] output_read_pointer;
  logic [OUTPUT_POINTER_BITS:0] output_count;

  assign output_push = capture_valid;
  assign output_pop = rsp_valid & rsp_ready;

  logic [OUTPUT_DEPTH-1:0] output_enable;
  logic [OUTPUT_DEPTH-1:0] output_clk;

  for (genvar slot = 0; slot < OUTPUT_DEPTH; slot++) begin : g_output
    assign output_enable[slot] = output_push & (output_write_pointer == OUTPUT_POINTER_BITS'(slot));

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (output_enable[slot]),
      .test_enable (test_enable),
      .gclk        (output_clk[slot])
    );

    logic [96:0] entry_q;

    always_ff @(posedge output_clk[slot]) begin
      entry_q <= {capture_flit[127:32], capture_crc == capture_flit[31:0]};
    end

    assign output_queue[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (read_flush) begin
      output_write_pointer <= '0;
      output_read_pointer <= '0;
      output_count <= '0;
    end else begin
      if (output_push) begin
        output_write_pointer <= output_write_pointer + 1'b1;
      end
      if (output_pop) begin
        output_read_pointer <= output_read_pointer + 1'b1;
      end
      output_count <= output_count + (OUTPUT_POINTER_BITS+1)'(output_push) - (OUTPUT_POINTER_BITS+1)'(output_pop);
    end
  end

  assign rsp_valid = (output_count != '0) & ~read_flush & ~core_rst;
  assign rsp_payload = output_queue[output_read_pointer][96:1];
  assign rsp_crc_ok = output_queue[output_read_pointer][0];

  // CHECKS
  // The checks wait for a reset of each domain, because the state before the
  // first one may be random and scan shift leaves any state.
  bit rx_reset_seen;
  bit core_reset_seen;

  always_ff @(posedge clk_rx) begin
    if (rx_rst) begin
      rx_reset_seen <= 1'b1;
    end else if (test_enable) begin
      rx_reset_seen <= 1'b0;
    end
    if (rx_reset_seen && !rx_rst && !test_enable) begin
      assert (!(rx_valid_q && rx_sof_q) || first_word_enable)
        else $error("dmu_rx_link: first word written behind a closed gate");
      assert (!first_word_enable || (rx_valid_q && rx_sof_q))
        else $error("dmu_rx_link: gate of first word open without a write");
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end else if (test_enable) begin
      core_reset_seen <= 1'b0;
    end
    if (core_reset_seen && !core_rst && !test_enable) begin
      assert (!macro_valid || capture_enable)
        else $error("dmu_rx_link: capture flit written behind a closed gate");
      assert (!capture_enable || macro_valid)
        else $error("dmu_rx_link: gate of capture flit open without a write");
      for (int slot = 0; slot < OUTPUT_DEPTH; slot++) begin
        assert (!(capture_valid && output_write_pointer == slot) || output_enable[slot])
          else $error("dmu_rx_link: output slot %0d written behind a closed gate", slot);
        assert (!output_enable[slot] || (capture_valid && output_write_pointer == slot))
          else $error("dmu_rx_link: gate of output slot %0d open without a write", slot);
      end
    end
  end

endmodule
