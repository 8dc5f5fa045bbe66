source constraints/pme_top.sdc

# register port's copy of the core reset
# rst_n and the core side's own reset clear it asynchronously, and it takes reg_ack low at once. the release of rst_n
# is timed against reg_clk for the copy's flops, and the fall of reg_ack against the port's budget, each bounded by
# one register-clock period, as reg_rst_n is
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk] $reg_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports reg_ack] $reg_period
