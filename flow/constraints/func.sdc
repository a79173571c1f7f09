# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# TEST CONTROLS
# test_mode only switches the reset synchronizers to the raw resets for scan test, which the shift mode
# times. scan_en stays free in the implementation flow so that shift paths get their hold repair, and
# sign-off holds it at 0 in this mode.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en only changes while the tester shifts at 10 ns, so the flow gives its paths ten core periods. A
  # max delay from the port overrides the bound between the clocks, which a multicycle would not.
  set_max_delay 10000 -from [get_ports scan_en]
}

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

# West edge: mapping pipeline
set_input_delay {*}$core_outside -max 500 [get_ports map_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports map_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 500 [get_ports map_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports map_* -filter "direction == output"]

# South edge: DRAM controller
set_input_delay {*}$core_outside -max 400 [get_ports dram_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports dram_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 400 [get_ports dram_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports dram_* -filter "direction == output"]

# Notch wall: compression engine
set_input_delay {*}$core_outside -max 350 [get_ports cmp_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports cmp_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 350 [get_ports cmp_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports cmp_* -filter "direction == output"]

# North edge: register port
set_input_delay {*}$reg_outside -max 5000 [get_ports reg_* -filter "direction == input"]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$reg_outside -max 5000 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$reg_outside -min 0 [get_ports reg_* -filter "direction == output"]

# Test ports
# Chain 31 holds the clk_reg flops, chains 0 to 30 hold clk_core flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 500 [get_ports [list scan_en test_mode {*}$core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [list scan_en test_mode {*}$core_scan_in]]
set_input_delay {*}$reg_outside -max 500 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$reg_outside -max 500 [get_ports scan_in[31]]
set_input_delay {*}$reg_outside -min 0 [get_ports scan_in[31]]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$reg_outside -max 500 [get_ports scan_out[31]]
set_output_delay {*}$reg_outside -min 0 [get_ports scan_out[31]]

# RESETS
# Both resets assert asynchronously at the synchronizers in dfe_reset_sync and are released in step with
# their clock there, so the ports carry no budget. The bound keeps the test-mode bypass and the clear pins timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Reset release is retimed by the synchronizer, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_reg are asynchronous and meet only at dfe_sync stages, so each direction is bounded by one
# clk_core period and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
