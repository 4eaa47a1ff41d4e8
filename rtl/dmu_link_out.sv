// Flit build and core-side queue in front of one transmit link.
module dmu_link_out
  import dmu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  // NEW ACCESS FROM THE ISSUE REGISTER
  input  logic                       issue_valid,
  input  flit_desc_t                 issue_desc,

  // SEND SLOT
  input  logic                       slot_valid,
  input  flit_desc_t                 slot_desc,
  output logic                       slot_take,

  // STATE FOR ACCEPTANCE AND LINK CHOICE
  output logic                       room,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // TRANSMIT LINK
  output logic                       flit_valid,
  output logic [95:0]                flit_payload,
  input  logic                       flit_ready
);

  function automatic logic [95:0] header_flit(input flit_desc_t desc);
    return {desc.write ? FT_WRITE : FT_READ, desc.tag, desc.gen, desc.chip, desc.be, desc.waddr, 24'd0};
  endfunction

  // QUEUE OF NEW ACCESSES
  flit_desc_t queue_desc;
  logic       queue_valid;
  logic       queue_push;
  logic       queue_pop;

  dmu_fifo #(
    .WIDTH ($bits(flit_desc_t)),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .test_enable (test_enable),
    .push      (queue_push),
    .push_data (issue_desc),
    .pop       (queue_pop),
    .valid     (queue_valid),
    .data      (queue_desc),
    .count     (count)
  );

  // Two more accesses can arrive after a registered room check: the one in
  // the issue register and the one accepted in the same cycle.
  assign room = count <= DEPTH[$clog2(DEPTH+1)-1:0] - 2;

  // OUTPUT SELECTION
  // The data flit of a write follows its header at once. Between accesses the
  // send slot and new accesses take turns when both wait.
  logic                load;
  logic                data_pending;
  logic [TAG_BITS-1:0] data_tag;
  logic [GEN_BITS-1:0] data_gen;
  logic [63:0]         data_word;
  logic                last_slot;
  logic                access_waiting;
  flit_desc_t          access_desc;
  logic                take_access;
  flit_desc_t          chosen;

  assign load = !flit_valid || flit_ready;
  assign access_waiting = queue_valid || issue_valid;
  assign access_desc = queue_valid ? queue_desc : issue_desc;
  assign slot_take = load && !data_pending && slot_valid && (!access_waiting || !last_slot);
  assign take_access = load && !data_pending && !slot_take && access_waiting;
  assign chosen = slot_take ? slot_desc : access_desc;
  assign queue_pop = take_access && queue_valid;
  assign queue_push = issue_valid && !(take_access && !queue_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      data_pending <= 1'b0;
      last_slot <= 1'b0;
    end else if (load) begin
      if (data_pending) begin
        flit_valid <= 1'b1;
        data_pending <= 1'b0;
      end else if (slot_take || take_access) begin
        flit_valid <= 1'b1;
        data_pending <= chosen.write;
        last_slot <= slot_take;
      end else begin
        flit_valid <= 1'b0;
      end
    end
  end

  // FLIT AND DATA REGISTER GATES
  // The enables leave out the turn-taking, because a load with the slot or an
  // access waiting always takes one of them.
  logic payload_enable;
  logic payload_clk;
  logic data_enable;
  logic data_clk;

  assign payload_enable = load & (data_pending | slot_valid | access_waiting);
  assign data_enable = load & ~data_pending & (slot_valid | access_waiting);

  dmu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (test_enable),
    .gclk        (payload_clk)
  );

  dmu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (data_pending) begin
      flit_payload <= {FT_WDATA, data_tag, data_gen, 11'd0, data_word};
    end else begin
      flit_payload <= header_flit(chosen);
    end
  end

  always_ff @(posedge data_clk) begin
    data_tag <= chosen.tag;
    data_gen <= chosen.gen;
    data_word <= chosen.data;
  end

  // CHECKS
  // The checks wait for a reset, because the state before the first one may
  // be random and scan shift leaves any state.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
    if (reset_seen && !rst && !test_enable) begin
      assert (!(load && (data_pending || slot_take || take_access)) || payload_enable)
        else $error("dmu_link_out: flit payload written behind a closed gate");
      assert (!payload_enable || (load && (data_pending || slot_take || take_access)))
        else $error("dmu_link_out: gate of flit payload open without a write");
      assert (!(load && !data_pending && (slot_take || take_access)) || data_enable)
        else $error("dmu_link_out: data word written behind a closed gate");
      assert (!data_enable || (load && !data_pending && (slot_take || take_access)))
        else $error("dmu_link_out: gate of data word open without a write");
    end
  end

endmodule
