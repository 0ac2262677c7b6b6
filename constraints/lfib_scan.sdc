# lfib scan ports, read after lfib.sdc in both modes

# Budgets
# Scan ports have no budget in the specification; we give the tester 30% of each clock's period.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set clk_scan_delay [expr {0.3 * [get_property [get_clocks clk] period]}]
set pclk_scan_delay [expr {0.3 * [get_property [get_clocks pclk] period]}]

# Chains 0 to 6 on clk
set clk_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6} {string cat "scan_in\[" $bit "\]"}]]
set clk_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6} {string cat "scan_out\[" $bit "\]"}]]
set_input_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# Chain 7 on pclk
set_input_delay {*}$pclk_outside -max $pclk_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable
# It reaches the flip-flops and clock gates of both clocks, and is timed against clk alone; its paths into pclk registers fall under the clk to pclk bound.
set_input_delay {*}$clk_outside -max $clk_scan_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
