tb/cells/ICGx1_ASAP7_75t_L.v
rtl/common/rast_clock_gate.sv
rtl/top/rast_divider_recip.sv
rtl/top/rast_divider_span.sv
rtl/top/rast_setup.sv
rtl/top/rast_traverser.sv
rtl/top/rast_issue.sv
tb/units/tb_datapath.sv
