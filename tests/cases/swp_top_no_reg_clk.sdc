# swp_top constraints without reg_clk

source constraints/swp_top.sdc

# Remove reg_clk, which leaves the register port's gates without a clock
delete_clock [get_clocks reg_clk]
