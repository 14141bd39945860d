tb/rast_top_tb_apb.sv
tb/rast_top_tb_blend.sv
tb/rast_top_tb.sv
