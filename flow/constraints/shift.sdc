# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# TEST CONTROLS
# Scan shift: every flop takes its scan input and the reset synchronizers pass the raw resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Every port
# Tester timing: half the shift period on every port. Chain 31 holds the clk_reg flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {map_* dram_* cmp_*} -filter "direction == input"] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {map_* dram_* cmp_*} -filter "direction == output"] [get_ports $core_scan_out]]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 5000 [get_ports {reg_* scan_in[31]} -filter "direction == input"]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_* scan_in[31]} -filter "direction == input"]
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_* scan_out[31]} -filter "direction == output"]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_* scan_out[31]} -filter "direction == output"]

# RESETS
# Both resets assert asynchronously at the synchronizers in dfe_reset_sync and are released in step with
# their clock there, so the ports carry no budget. The bound keeps the test-mode bypass and the clear pins timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Reset release is retimed by the synchronizer, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_reg are asynchronous and meet only at dfe_sync stages, so each direction is bounded by one
# clk_core period of this mode and has no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
