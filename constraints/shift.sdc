# Trieste-MPS scan shift mode

source [file join [file dirname [info script]] grades.sdc]

# Core clock
# Declare clk_core alone. scan_mode opens both divider gates, so the clk_h and clk_dfi trees carry
# clk_core itself.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Mode pins
# Hold scan_mode high so that the divider gates pass every clk_core pulse.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every scan flop takes its chain input and every other clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Give every data port half the shift period outside the block, in and out. Two blocks that both keep
# to this can be joined port to port, and the paths inside are only port registers and buffers.
set inputs [get_ports {scan_in* div_sync axil_* host_* media_*} -filter "direction == input"]
set outputs [get_ports {scan_out* axil_* host_* media_*} -filter "direction == output"]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous resets
set resets [get_ports {rst_core_n rst_h_n rst_dfi_n}]
# Bound each raw reset to one functional core period from its pin to the clear pins of its synchronizer,
# ignoring clock latency. The synchronizer takes any release time, so only the wire length needs a limit.
set_max_delay -ignore_clock_latency $core_period -from $resets
# Drop the removal check for the same reason. A release next to a clock edge only delays the
# synchronized reset by one cycle.
set_false_path -hold -from $resets
