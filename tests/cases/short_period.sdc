# A setup uncertainty longer than the clk period, which no register-to-register path meets
set_clock_uncertainty -setup 2000 [get_clocks clk]
