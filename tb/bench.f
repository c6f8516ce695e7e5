rtl/mfp_pkg.sv
rtl/link_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x34.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/regfile_128x64.sv
rtl/lane_fifo_pointer.sv
rtl/lane_fifo.sv
rtl/lane_tx_control.sv
rtl/lane_tx.sv
rtl/clock_forward.sv
rtl/lane_rx.sv
rtl/req_ingress.sv
rtl/bank_map.sv
rtl/tracker.sv
rtl/row_finder.sv
rtl/rob_data.sv
rtl/local_results.sv
rtl/link_tx.sv
rtl/link_rx.sv
rtl/rsp_egress.sv
rtl/mfp.sv
tb/models/fakeram7_256x34.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
tb/models/fakeregfile_128x64.v
tb/tb_pkg.sv
tb/neighbor_link.sv
tb/tb_mfp.sv
