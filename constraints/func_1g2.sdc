# times in ps; the 1.2 GHz speed grade, whose clocks, ports and exceptions are the functional mode's
set clk_dp_period 833
set clk_lb_period 1666
set clk_dp_setup_uncertainty 25.0
set clk_lb_setup_uncertainty 50.0
source constraints/func.sdc
