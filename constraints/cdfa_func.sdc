set sdc_mode func
set clk_period 952
set stream_budget 380
set byte_budget 430
set axi_budget 520
source constraints/cdfa_common.sdc
