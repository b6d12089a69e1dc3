rtl/scmb_pkg.sv
rtl/scmb_sync.sv
rtl/scmb_reset_sync.sv
rtl/scmb_clock_gate.sv
rtl/scmb_sram_256x64.sv
rtl/scmb_through_bus.sv
rtl/scmb_ring_node.sv
rtl/scmb_config_cdc.sv
rtl/scmb_ingress.sv
rtl/scmb_coreset_buffer.sv
rtl/scmb_gather.sv
rtl/scmb_scheduler.sv
rtl/scmb_crossbar.sv
rtl/scmb_lane.sv
rtl/scmb_hyp_table.sv
rtl/scmb_release.sv
rtl/scmb.sv
