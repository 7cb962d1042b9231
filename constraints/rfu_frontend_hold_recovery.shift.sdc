# Front-end partition, release 1.6, 1.0 GHz part, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock transition
# The specification's 60 ps holds at every pin of the tree, not only at
# the clock pins, in every mode and at every corner.
set_max_transition 60 -clock_path [get_clocks clk]

# Scan enable is not held here. Shift runs with it high, but it must also
# reach every scan enable, clock gate and SRAM wrapper within the shift cycle
# when it rises before and falls after a capture, and no other mode times
# those paths (func holds it at 0).

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10%. Their setup and
# hold checks are both raised by 10%, because the timer scales a hold check by
# the early factor (50 ps of hold becomes 55 ps).
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Shift runs at 100 MHz. The top keeps its own 2000 ps at the chip's pins and
# 500 ps more for its wires to the front end.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs
