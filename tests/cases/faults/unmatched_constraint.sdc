# deliberate test bug: a constraint on a port that the tile lacks
set_input_delay -clock lane_clk -max 100 [get_ports no_such_port]
