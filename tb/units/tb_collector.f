tb/cells/ICGx1_ASAP7_75t_L.v
rtl/common/rast_clock_gate.sv
rtl/top/rast_collector.sv
tb/units/tb_collector.sv
