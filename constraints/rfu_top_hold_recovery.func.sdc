# Top level, release 1.6, 1.0 GHz part, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock transition
# The specification's 60 ps holds at every pin of the tree, not only at
# the clock pins, in every mode and at every corner.
set_max_transition 60 -clock_path [get_clocks clk]

# Scan enable is held low in functional mode, so the scan and clock-gate test
# paths are not timed here (mode shift covers them).
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set descriptor [get_ports {desc_valid desc_data*}]
set result [get_ports {result_valid result_data*}]
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 $descriptor
set_load 10 [concat $result $other_inputs $other_outputs]

# Descriptor from the abutting ingress parser, result to egress across a
# channel, and the reset and test pins at the same budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $descriptor
set_input_delay {*}$outside -min 0 $descriptor
set_output_delay {*}$outside -max 500 $result
set_output_delay {*}$outside -min 0 $result
set_input_delay {*}$outside -max 400 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
