# lfib constraints for the func and shift modes, in ps and fF

# Mode
# Sign-off names the mode in SIGNOFF_MODE; the flow reads this file without it and builds for func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set clk_period 889
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
# Clock edges are held to 60 ps, under 7% of the period, where clock-to-output at SS is within 12 ps of a sharp edge's.
set_max_transition -clock_path 60 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays and checks take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Shift mode
# Holding scan_en turns every chain into a shift register; the flow leaves it free so that shift paths are timed and repaired in func.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Parser interface
set parser_inputs [get_ports {prs_valid* prs_lse* prs_count* prs_iface* prs_slot*}]
set_input_delay {*}$clk_outside -max 578 $parser_inputs
set_input_delay {*}$clk_outside -min 0 $parser_inputs
set_output_delay {*}$clk_outside -max 578 [get_ports prs_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports prs_ready]

# Result interface
set result_outputs [get_ports {res_valid* res_slot* res_op* res_push* res_lse* res_next_hop* res_exception*}]
set_input_delay {*}$clk_outside -max 400 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 400 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
# Both resets are asynchronous at the pins and enter through two-flop synchronizers, so they are bounded to one core period and carry no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The APB handshake crosses through two-flop synchronizers while address and data stay still, so each direction is bounded to one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
