# Clock slew limits below the design's own, read after its constraints, which no clock tree meets
set_max_transition -clock_path 10 [get_clocks clk]
set_max_transition -clock_path -rise 10 [get_clocks pclk]
