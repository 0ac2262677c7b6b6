# Clock slew limit that the clock tree of a placement without one cannot meet, read after the design's constraints
set_max_transition -clock_path 60 [get_clocks clk]
set_max_transition -clock_path -rise 80 [get_clocks pclk]
