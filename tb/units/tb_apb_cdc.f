rtl/common/rast_sync.sv
rtl/common/rast_reset_sync.sv
rtl/top/rast_cdc.sv
rtl/top/rast_apb_regs.sv
tb/units/tb_apb_cdc.sv
