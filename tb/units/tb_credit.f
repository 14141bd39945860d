rtl/top/rast_credit.sv
tb/units/tb_credit.sv
