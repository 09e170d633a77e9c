# cayenne_tile clock for its abstract timing views, in ps and fF
# No set_driving_cell here: write_timing_model would fold the driver into every arc of the view.
create_clock -name core_clk -period 888.888 [get_ports clk]
