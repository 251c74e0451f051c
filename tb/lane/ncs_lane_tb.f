-Irtl/common
rtl/common/ncs_pkg.sv
rtl/common/ncs_clock_gate.sv
rtl/common/ncs_reset_sync.sv
rtl/common/ncs_sram_128x64.sv
rtl/common/ncs_sram_256x64.sv
rtl/common/ncs_sync.sv
rtl/lane/ncs_lane.sv
rtl/lane/ncs_lane_column.sv
rtl/lane/ncs_lane_reader.sv
rtl/lane/ncs_lane_write_port.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x64.sv
tb/lane/ncs_lane_tb_pkg.sv
tb/lane/ncs_lane_tb_emit_port.sv
tb/lane/ncs_lane_tb_page_port.sv
tb/lane/ncs_lane_tb_config_port.sv
tb/lane/ncs_lane_tb.sv
