# A clock-path slew limit that the routed slice's tree cannot meet (ps)
set_max_transition -clock_path 20 [get_clocks sclk]
