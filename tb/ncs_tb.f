-Irtl/common
rtl/common/ncs_pkg.sv
rtl/common/ncs_clock_gate.sv
rtl/common/ncs_reset_sync.sv
rtl/common/ncs_sram_128x64.sv
rtl/common/ncs_sram_256x128.sv
rtl/common/ncs_sram_256x64.sv
rtl/common/ncs_sync.sv
rtl/lane/ncs_lane.sv
rtl/lane/ncs_lane_column.sv
rtl/lane/ncs_lane_reader.sv
rtl/lane/ncs_lane_write_port.sv
rtl/top/ncs_commit_tracker.sv
rtl/top/ncs_emit_stage.sv
rtl/top/ncs_idle_monitor.sv
rtl/top/ncs_page_arbiter.sv
rtl/top/ncs_page_assembler.sv
rtl/top/ncs_record_gate.sv
rtl/top/ncs_reg_block.sv
rtl/top/ncs_reg_front.sv
rtl/top/ncs_top.sv
rtl/top/ncs_top_reset.sv
rtl/walker/ncs_walker.sv
rtl/walker/ncs_walker_ancestors.sv
rtl/walker/ncs_walker_buffer.sv
rtl/walker/ncs_walker_emit.sv
rtl/walker/ncs_walker_input.sv
rtl/walker/ncs_walker_lookup.sv
rtl/walker/ncs_walker_loop.sv
rtl/walker/ncs_walker_lowest_one.sv
rtl/walker/ncs_walker_prepare.sv
tb/models/AO22x1_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/ncs_tb_pkg.sv
tb/ncs_tb_record_driver.sv
tb/ncs_tb_page_monitor.sv
tb/ncs_tb_register_driver.sv
tb/ncs_tb.sv
