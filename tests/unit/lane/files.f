rtl/dmr_pkg.sv
rtl/dmr_reset_sync.sv
tb/models/fakeram_256x64.sv
rtl/dmr_page_ram.sv
rtl/dmr_lane_seqtab.sv
rtl/dmr_lane_queue.sv
rtl/dmr_lane_arbiter.sv
rtl/dmr_lane_expand.sv
rtl/dmr_lane_drain.sv
rtl/dmr_lane.sv
tests/unit/lane/tb_lane.sv
