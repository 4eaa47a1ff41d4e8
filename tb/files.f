rtl/dmu_pkg.sv
rtl/dmu.sv
rtl/dmu_clock_divider.sv
rtl/dmu_clock_gate.sv
rtl/dmu_clock_mux.sv
rtl/dmu_config.sv
rtl/dmu_core.sv
rtl/dmu_crc32.sv
rtl/dmu_cycle.sv
rtl/dmu_elastic_buffer.sv
rtl/dmu_fifo.sv
rtl/dmu_issue.sv
rtl/dmu_link_out.sv
rtl/dmu_ost.sv
rtl/dmu_replay.sv
rtl/dmu_req_port.sv
rtl/dmu_reset.sv
rtl/dmu_reset_sync.sv
rtl/dmu_ring.sv
rtl/dmu_rob.sv
rtl/dmu_route.sv
rtl/dmu_rsp_port.sv
rtl/dmu_rx_link.sv
rtl/dmu_sb_bank.sv
rtl/dmu_scoreboard.sv
rtl/dmu_sram_2p_128x64.sv
rtl/dmu_sram_2p_64x64.sv
rtl/dmu_sram_sp_256x64.sv
rtl/dmu_successor.sv
rtl/dmu_sync.sv
rtl/dmu_tie.sv
rtl/dmu_tx_link.sv
tb/cells/AO22x2_ASAP7_75t_R.sv
tb/cells/BUFx4_ASAP7_75t_R.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/INVx1_ASAP7_75t_R.sv
tb/cells/TIEHIx1_ASAP7_75t_R.sv
tb/cells/TIELOx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/dmu_tb_pkg.sv
tb/dmu_ref_model.sv
tb/dmu_remote.sv
tb/dmu_ring_master.sv
tb/dmu_tb.sv
