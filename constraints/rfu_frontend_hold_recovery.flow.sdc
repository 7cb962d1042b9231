# Front-end partition, release 1.6, 1.0 GHz part, constraints of the layout flow (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock transition
# The specification's 60 ps holds at every pin of the tree, not only at
# the clock pins, in every mode and at every corner.
set_max_transition 60 -clock_path [get_clocks clk]

# Scan enable stays free here, unlike in the sign-off modes. The timer passes
# no clock edge through a clock gate whose enable is held at 1, so a held
# scan_en would leave the shift paths behind the gates without hold repair.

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
# Every port is registered inside the front end (F0 and F4), and the top takes
# 600 ps of each boundary path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Descriptor hold budget
# The descriptor is taken at -10 ps from the reference at the earliest. In
# flat timing of release 1.5 the top's port buffers and wires give from 2 ps
# less to 10 ps more than 0 ps on the capture registers' clocks at FF, so -10
# covers the worst bit, and the repair's 20 ps hold margin is the one margin
# on these paths. The top adds none.
set_input_delay {*}$outside -min -10 [get_ports desc_*]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan enable only changes during shift, where it has most of a 10 ns cycle,
# and sign-off holds it at 0 in func. Against the functional budget its paths
# into the SRAM wrappers were the worst of the 1.1 GHz grade's flow and drew
# the repair away from real paths, so here it is taken to arrive with the
# clock. Its hold stays timed.
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# Scan chain heads
# The chains are stitched again after the tree, so a chain's first flop can
# stand far from its scan_in pin, and the routed hold of that long wire came
# out up to 6 ps under the repair's margin (+5.0 ps at FF in the first 1.1 GHz
# bank). Repair here takes the scan inputs 10 ps early; sign-off keeps 0.
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
