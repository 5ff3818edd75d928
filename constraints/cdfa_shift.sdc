# every core port gets half the shift period, since only the scan chains move data in this mode
set sdc_mode shift
set clk_period 10000
set stream_budget 5000
set byte_budget 5000
set axi_budget 5000
source constraints/cdfa_common.sdc
