{
  "top": "dmu",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu.sv",
    "rtl/dmu_clock_divider.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_clock_mux.sv",
    "rtl/dmu_config.sv",
    "rtl/dmu_core.sv",
    "rtl/dmu_crc32.sv",
    "rtl/dmu_cycle.sv",
    "rtl/dmu_elastic_buffer.sv",
    "rtl/dmu_fifo.sv",
    "rtl/dmu_issue.sv",
    "rtl/dmu_link_out.sv",
    "rtl/dmu_ost.sv",
    "rtl/dmu_replay.sv",
    "rtl/dmu_req_port.sv",
    "rtl/dmu_reset.sv",
    "rtl/dmu_reset_sync.sv",
    "rtl/dmu_ring.sv",
    "rtl/dmu_rob.sv",
    "rtl/dmu_route.sv",
    "rtl/dmu_rsp_port.sv",
    "rtl/dmu_rx_link.sv",
    "rtl/dmu_sb_bank.sv",
    "rtl/dmu_scoreboard.sv",
    "rtl/dmu_sram_2p_128x64.sv",
    "rtl/dmu_sram_2p_64x64.sv",
    "rtl/dmu_sram_sp_256x64.sv",
    "rtl/dmu_successor.sv",
    "rtl/dmu_sync.sv",
    "rtl/dmu_tie.sv",
    "rtl/dmu_tx_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 0.8889
    },
    {
      "port": "clk_rx0",
      "period_ns": 0.9999,
      "target_ns": 0.8888
    },
    {
      "port": "clk_rx1",
      "period_ns": 0.9999,
      "target_ns": 0.8888
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmu_tb",
    "files": [
      "tb/dmu_tb_pkg.sv",
      "tb/dmu_ref_model.sv",
      "tb/dmu_remote.sv",
      "tb/dmu_ring_master.sv",
      "tb/dmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=order",
      "+test=errors",
      "+test=replay",
      "+test=ring",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_all",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dmu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_permille",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}