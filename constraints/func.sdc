# Trieste-MPS functional mode

source [file join [file dirname [info script]] grades.sdc]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Divided clocks
# Declare them on the divider gate outputs, where each gate passes whole clk_core pulses. Every edge of
# clk_h and clk_dfi is a clk_core edge, so the three clocks are timed as one synchronous family.
create_generated_clock -name clk_h -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_pins u_clocks.u_gate_h.u_icg/GCLK]
create_generated_clock -name clk_dfi -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} [get_pins u_clocks.u_gate_dfi.u_icg/GCLK]

# Uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $h_setup_uncertainty [get_clocks clk_h]
set_clock_uncertainty -setup $dfi_setup_uncertainty [get_clocks clk_dfi]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_h clk_dfi}]

# Mode pins
# Hold scan_mode low so that the divider gates follow the phase counter.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every scan flop takes its functional input and every other clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Media port on clk_dfi
set outside [at_mean_arrival clk_dfi]
set media_inputs [get_ports -filter "direction == input" media_*]
set media_outputs [get_ports -filter "direction == output" media_*]
set_input_delay {*}$outside -max $media_budget $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs
set_output_delay {*}$outside -max $media_budget $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs

# Host link and AXI4-Lite on clk_h
set outside [at_mean_arrival clk_h]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max $host_budget $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $host_budget $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$outside -max $axil_budget $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max $axil_budget $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# Divider alignment and scan ports on clk_core
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports div_sync]
set_input_delay {*}$outside -min 0 [get_ports div_sync]

# Give the scan ports half the period, as in shift mode, so that they stay clocked once the chains
# are stitched.
set_input_delay {*}$outside -max [expr {$core_period / 2}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$core_period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous resets
set resets [get_ports {rst_core_n rst_h_n rst_dfi_n}]
# Bound each raw reset to one core period from its pin to the clear pins of its synchronizer, ignoring
# clock latency. The synchronizer takes any release time, so only the wire length needs a limit.
set_max_delay -ignore_clock_latency $core_period -from $resets
# Drop the removal check for the same reason. A release next to a clock edge only delays the
# synchronized reset by one cycle.
set_false_path -hold -from $resets
