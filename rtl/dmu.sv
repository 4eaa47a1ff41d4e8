// Design-memory access unit, top level.
module dmu
  import dmu_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_rx0,
  input  logic         clk_rx1,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_ring_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         clk_half_out,

  input  logic         lp_req_valid,
  output logic         lp_req_ready,
  input  logic [127:0] lp_req_data,
  output logic         lp_rsp_valid,
  input  logic         lp_rsp_ready,
  output logic [63:0]  lp_rsp_data,
  output logic [5:0]   lp_rsp_requester,
  output logic [1:0]   lp_rsp_status,
  output logic         lp_adv_valid,
  output logic [7:0]   lp_adv_cycle,

  output logic [63:0]  tx0_data,
  output logic         tx0_valid,
  output logic         tx0_sof,
  output logic [63:0]  tx1_data,
  output logic         tx1_valid,
  output logic         tx1_sof,
  input  logic [63:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_sof,
  input  logic [63:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_sof,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  // CLOCKS AND RESETS
  logic       clk_core_g;
  logic       clk_half_g;
  logic [1:0] clk_rx_g;
  logic       clk_ring_g;
  logic       half_phase;
  logic       core_rst;
  logic       half_rst;
  logic [1:0] rx_rst;
  logic       ring_rst;

  dmu_reset u_reset (
    .clk_core     (clk_core),
    .clk_rx0      (clk_rx0),
    .clk_rx1      (clk_rx1),
    .clk_ring     (clk_ring),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_core_n   (rst_core_n),
    .rst_rx0_n    (rst_rx0_n),
    .rst_rx1_n    (rst_rx1_n),
    .rst_ring_n   (rst_ring_n),
    .clk_core_g   (clk_core_g),
    .clk_half_g   (clk_half_g),
    .clk_rx_g     (clk_rx_g),
    .clk_ring_g   (clk_ring_g),
    .clk_half_out (clk_half_out),
    .half_phase   (half_phase),
    .core_rst     (core_rst),
    .half_rst     (half_rst),
    .rx_rst       (rx_rst),
    .ring_rst     (ring_rst)
  );

  // Scan chains are stitched in the layout, so the RTL leaves scan_in unread.
  assign scan_out = '0;

  // REQUEST PORT AND ROUTE LOOKUP
  logic                    lookup_valid;
  logic [39:0]             lookup_addr;
  logic                    in_valid;
  logic [1:0]              in_op;
  logic [5:0]              in_requester;
  logic [7:0]              in_cycle;
  logic [7:0]              in_be;
  logic [39:0]             in_addr;
  logic [63:0]             in_data;
  logic                    in_route_hit;
  logic [5:0]              in_route_chip;
  logic [1:0]              in_route_links;
  logic                    in_credit;
  logic                    drain;
  logic                    close_toggle;
  logic [ROUTES-1:0]       route_valid;
  logic [ROUTES-1:0][39:0] route_base;
  logic [ROUTES-1:0][39:0] route_limit;
  logic [ROUTES-1:0][5:0]  route_chip;
  logic [ROUTES-1:0][1:0]  route_links;

  dmu_req_port u_req_port (
    .clk_half     (clk_half_g),
    .half_rst     (half_rst),
    .clk_core     (clk_core_g),
    .core_rst     (core_rst),
    .test_enable  (scan_en),
    .half_phase   (half_phase),
    .lp_req_valid (lp_req_valid),
    .lp_req_ready (lp_req_ready),
    .lp_req_data  (lp_req_data),
    .lookup_valid (lookup_valid),
    .lookup_addr  (lookup_addr),
    .in_valid     (in_valid),
    .in_op        (in_op),
    .in_requester (in_requester),
    .in_cycle     (in_cycle),
    .in_be        (in_be),
    .in_addr      (in_addr),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .drain        (drain),
    .close_toggle (close_toggle)
  );

  dmu_route u_route (
    .clk            (clk_core_g),
    .rst            (core_rst),
    .lookup_valid   (lookup_valid),
    .lookup_addr    (lookup_addr),
    .route_valid    (route_valid),
    .route_base     (route_base),
    .route_limit    (route_limit),
    .route_chip     (route_chip),
    .route_links    (route_links),
    .in_route_hit   (in_route_hit),
    .in_route_chip  (in_route_chip),
    .in_route_links (in_route_links)
  );

  // CORE
  logic [1:0]       flit_valid;
  logic [1:0][95:0] flit_payload;
  logic [1:0]       flit_ready;
  logic [1:0][3:0]  queued;
  logic [1:0]       rsp_valid;
  logic [1:0][95:0] rsp_payload;
  logic [1:0]       rsp_crc_ok;
  logic [1:0]       rsp_ready;
  logic [1:0]       overflow;
  logic             ret_valid;
  logic             ret_ready;
  logic [63:0]      ret_data;
  logic [5:0]       ret_requester;
  logic [1:0]       ret_status;
  logic             adv_valid;
  logic [7:0]       adv_cycle;
  logic [19:0]      timeout;
  logic             stat_crc_err;
  logic             stat_drop;
  logic             stat_resend;
  logic             stat_close_drop;
  logic [7:0]       cycle_now;
  logic [9:0]       tags_in_flight;

  dmu_core u_core (
    .clk             (clk_core_g),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_requester    (in_requester),
    .in_cycle        (in_cycle),
    .in_be           (in_be),
    .in_addr         (in_addr),
    .in_data         (in_data),
    .in_route_hit    (in_route_hit),
    .in_route_chip   (in_route_chip),
    .in_route_links  (in_route_links),
    .in_credit       (in_credit),
    .drain           (drain),
    .close_toggle    (close_toggle),
    .flit_valid      (flit_valid),
    .flit_payload    (flit_payload),
    .flit_ready      (flit_ready),
    .queued          (queued),
    .rsp_valid       (rsp_valid),
    .rsp_payload     (rsp_payload),
    .rsp_crc_ok      (rsp_crc_ok),
    .rsp_ready       (rsp_ready),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ret_requester   (ret_requester),
    .ret_status      (ret_status),
    .adv_valid       (adv_valid),
    .adv_cycle       (adv_cycle),
    .timeout         (timeout),
    .stat_crc_err    (stat_crc_err),
    .stat_drop       (stat_drop),
    .stat_resend     (stat_resend),
    .stat_close_drop (stat_close_drop),
    .cycle_now       (cycle_now),
    .tags_in_flight  (tags_in_flight)
  );

  // RESPONSE PORT
  dmu_rsp_port u_rsp_port (
    .clk_core         (clk_core_g),
    .core_rst         (core_rst),
    .clk_half         (clk_half_g),
    .half_rst         (half_rst),
    .half_phase       (half_phase),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_data         (ret_data),
    .ret_requester    (ret_requester),
    .ret_status       (ret_status),
    .adv_valid        (adv_valid),
    .adv_cycle        (adv_cycle),
    .lp_rsp_valid     (lp_rsp_valid),
    .lp_rsp_ready     (lp_rsp_ready),
    .lp_rsp_data      (lp_rsp_data),
    .lp_rsp_requester (lp_rsp_requester),
    .lp_rsp_status    (lp_rsp_status),
    .lp_adv_valid     (lp_adv_valid),
    .lp_adv_cycle     (lp_adv_cycle)
  );

  // LINKS
  logic [1:0][63:0] tx_data;
  logic [1:0]       tx_valid;
  logic [1:0]       tx_sof;
  logic [1:0][63:0] rx_data;
  logic [1:0]       rx_valid;
  logic [1:0]       rx_sof;

  assign rx_data = {rx1_data, rx0_data};
  assign rx_valid = {rx1_valid, rx0_valid};
  assign rx_sof = {rx1_sof, rx0_sof};

  for (genvar link = 0; link < 2; link++) begin : g_link
    dmu_tx_link u_tx_link (
      .clk          (clk_core_g),
      .rst          (core_rst),
      .test_enable  (scan_en),
      .flit_valid   (flit_valid[link]),
      .flit_ready   (flit_ready[link]),
      .flit_payload (flit_payload[link]),
      .queued       (queued[link]),
      .tx_data      (tx_data[link]),
      .tx_valid     (tx_valid[link]),
      .tx_sof       (tx_sof[link])
    );

    dmu_rx_link u_rx_link (
      .clk_rx      (clk_rx_g[link]),
      .rx_rst      (rx_rst[link]),
      .test_enable (scan_en),
      .rx_data     (rx_data[link]),
      .rx_valid    (rx_valid[link]),
      .rx_sof      (rx_sof[link]),
      .clk         (clk_core_g),
      .core_rst    (core_rst),
      .rsp_valid   (rsp_valid[link]),
      .rsp_ready   (rsp_ready[link]),
      .rsp_payload (rsp_payload[link]),
      .rsp_crc_ok  (rsp_crc_ok[link]),
      .overflow    (overflow[link])
    );
  end

  assign tx0_data = tx_data[0];
  assign tx0_valid = tx_valid[0] & ~core_rst;
  assign tx0_sof = tx_sof[0] & ~core_rst;
  assign tx1_data = tx_data[1];
  assign tx1_valid = tx_valid[1] & ~core_rst;
  assign tx1_sof = tx_sof[1] & ~core_rst;

  // CONFIGURATION RING
  logic        stage_req;
  logic        stage_open;
  logic        stage_write;
  logic [7:0]  stage_addr;
  logic [31:0] stage_data;
  logic        stage_ack;
  logic [31:0] stage_result;
  logic        ring_active;

  dmu_ring u_ring (
    .clk_ring       (clk_ring_g),
    .ring_rst       (ring_rst),
    .core_rst       (core_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .stage_req      (stage_req),
    .stage_open     (stage_open),
    .stage_write    (stage_write),
    .stage_addr     (stage_addr),
    .stage_data     (stage_data),
    .stage_ack      (stage_ack),
    .stage_result   (stage_result),
    .ring_active    (ring_active)
  );

  dmu_config u_config (
    .clk_core        (clk_core_g),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .stage_req       (stage_req),
    .stage_open      (stage_open),
    .stage_write     (stage_write),
    .stage_addr      (stage_addr),
    .stage_data      (stage_data),
    .stage_ack       (stage_ack),
    .stage_result    (stage_result),
    .ring_active     (ring_active),
    .route_valid     (route_valid),
    .route_base      (route_base),
    .route_limit     (route_limit),
    .route_chip      (route_chip),
    .route_links     (route_links),
    .timeout         (timeout),
    .stat_crc_err    (stat_crc_err),
    .stat_drop       (stat_drop),
    .stat_resend     (stat_resend),
    .stat_close_drop (stat_close_drop),
    .overflow        (overflow),
    .cycle_now       (cycle_now),
    .tags_in_flight  (tags_in_flight)
  );

endmodule
