# times in ps; the 1.2 GHz speed grade in shift mode
set clk_dp_period 833
source constraints/shift.sdc
