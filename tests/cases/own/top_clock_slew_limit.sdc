# Bad input for the clock slew check: the top's constraints with a clock-path slew limit of
# 5 ps, which no clock pin meets.
source sdc/cayenne_top.sdc
set_max_transition -clock_path 5 [all_clocks]
