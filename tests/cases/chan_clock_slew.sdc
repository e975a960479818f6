source constraints/svu_chan.func.sdc

# far below what any tree gives, so the clock-pin slew check must fail
set_max_transition -clock_path 5 [get_clocks {core_clk rd_clk0}]
