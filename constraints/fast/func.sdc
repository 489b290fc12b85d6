set_units -time ps -capacitance fF
# Fast grade (release 1.2): clk 0.909 ns and aclk 1.818 ns, and the port budgets of the fast grade's integration
# requirement (doc/spec.rst, Fast grade). Everything else equals the 1.0 GHz constraints.

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name aclk -period 1818 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes allow up to 20 ps of skew between the clk and aclk ports, so paths between the two clocks carry it on top of the usual uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 50 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry 10%.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# TEST MODE
# Functional use holds the scan enable and the clock gates' test input low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# TAG WALKS
set walk_in [get_ports -filter "direction == input" walk_*]
set walk_out [get_ports -filter "direction == output" walk_*]
set_input_delay {*}$core -max 364 $walk_in
set_input_delay {*}$core -min 0 $walk_in
set_output_delay {*}$core -max 364 $walk_out
set_output_delay {*}$core -min 0 $walk_out

# MEMORY LINK AND PACING
set mem_in [get_ports -filter "direction == input" {mem_* pace_*}]
set mem_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 409 $mem_in
set_input_delay {*}$core -min 0 $mem_in
set_output_delay {*}$core -max 409 $mem_out
set_output_delay {*}$core -min 0 $mem_out

# PREFETCH PORT
set pf_in [get_ports -filter "direction == input" pf_*]
set pf_out [get_ports -filter "direction == output" pf_*]
set_input_delay {*}$core -max 591 $pf_in
set_input_delay {*}$core -min 0 $pf_in
set_output_delay {*}$core -max 591 $pf_out
set_output_delay {*}$core -min 0 $pf_out

# COMMANDS
set cmd_in [get_ports -filter "direction == input" cmd_*]
set cmd_out [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core -max 455 $cmd_in
set_input_delay {*}$core -min 0 $cmd_in
set_output_delay {*}$core -max 455 $cmd_out
set_output_delay {*}$core -min 0 $cmd_out

# SCAN CHAINS
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 455 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 455 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

set_input_delay {*}$axi -max 455 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max 455 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[7]}]

# AXI4-LITE
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 818 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 818 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# RESETS
# Both resets are asynchronous at their ports and feed only the first stage of their synchronizers. The wire from each pin to that stage is bounded by 909 ps, one functional core cycle of the fast grade, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
