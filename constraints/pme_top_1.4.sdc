source constraints/pme_top_eco.sdc

# register port's read data
# while reg_ack is high reg_rdata is read from the core side's answer register, which was loaded at least two reg_clk
# cycles before, when the acknowledge level that the port side synchronizes rose. the path is bounded by one
# register-clock period, as reg_ack is
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {reg_rdata[*]}] $reg_period
