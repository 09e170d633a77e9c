# Bad input for the flat timing check: the top's constraints with 900 ps of setup uncertainty
# on core_clk, more than its period, so that every core path must fail setup.
source sdc/cayenne_top.sdc
set_clock_uncertainty -setup 900 [get_clocks core_clk]
