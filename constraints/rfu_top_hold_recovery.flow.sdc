# Top level, release 1.6, 1.0 GHz part, constraints of the layout flow (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock transition
# The sign-off modes limit every pin of the tree to 60 ps, and the top's flow
# constraints leave that out. Given the limit, the tree builder aimed the
# top's leaves at 46 ps instead of its own 37.5 ps and built a tree of 10
# levels for 12, whose registers clocked 25 ps before the partitions' (flat
# hold +5.7 ps at FF, run record hold-recovery-4). The repair after the tree
# holds the nets to the limit instead.

# Scan enable stays free here, unlike in the sign-off modes. The timer passes
# no clock edge through a clock gate whose enable is held at 1, so a held
# scan_en would leave the shift paths behind the gates without hold repair.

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

# Hold margin at the inputs
# Repair here takes every input as arriving 20 ps early. The front end's
# descriptor budget counts from its own registers' mean arrival and flat
# timing from the whole chip's, and both can sit up to about 35 ps from the
# top's own reference, so the margin keeps those checks from closing on the
# few picoseconds that the repair overshoots. The descriptor is left out: the
# front end's repair margin is the one margin on its paths, and flat timing
# judges them from the chip's pins.
set_input_delay {*}$outside -min -20 $other_inputs

# Scan enable only changes while the clock runs at the shift rate, and it
# reaches every scan flop and partition of the die, so its tree alone takes
# more than the 600 ps that the 400 ps budget leaves at 1 GHz. The shift
# mode's budget (2000 ps of a 10 ns cycle) is applied here as ten cycles of
# clk, with hold kept at the launching edge, so that repair builds the tree for
# shift and still fixes its hold.
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max 2000 $scan_enable
set_multicycle_path -setup 10 -from $scan_enable
set_multicycle_path -hold 9 -from $scan_enable
