# cayenne_top clocks for its timing views, in ps, at their func periods
# No set_driving_cell here: write_timing_model would fold the driver into every arc of the view.
create_clock -name core_clk -period 888.888 [get_ports core_clk]
create_clock -name apb_clk -period 10000.0 [get_ports apb_clk]
create_clock -name tap_tck -period 20000.0 [get_ports tap_tck]
