# A 150 ps edge at the first buffer of clk, which the buffer restores, so that every sink and gate clock pin stays fast
set_assigned_transition -max 150 [get_pins -of_objects [get_nets clk] -filter "direction == input"]
