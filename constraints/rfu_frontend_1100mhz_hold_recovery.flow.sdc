# Front-end partition, release 1.6, 1.1 GHz grade, constraints of the layout flow (ps, fF)

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock transition
# The sign-off modes limit every pin of the tree to 60 ps, and this flow
# leaves that out. Given the limit, the tree builder aims its leaves at 46 ps
# instead of its own 37.5 ps, and the front end's latest insertion at SS grew
# from 256 to 301 ps, which left flat setup at 909 ps under 0 (run record
# hold-recovery-4). The repair after the tree holds the nets to the limit.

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
# 550 ps of each boundary path, which leaves the front end 329 ps. The
# descriptor's 400 ps outside the unit do not scale with the clock, so of its
# 479 ps the top's port buffers take 120 and the front end keeps 359.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set descriptor [get_ports desc_*]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -max 520 $descriptor
set_input_delay {*}$outside -min 0 $inputs

# Descriptor hold budget
# The descriptor is taken at -10 ps from the reference at the earliest. In
# flat timing of release 1.5 the top's port buffers and wires give from 2 ps
# less to 10 ps more than 0 ps on the capture registers' clocks at FF, so -10
# covers the worst bit, and the repair's 20 ps hold margin is the one margin
# on these paths. The top adds none.
set_input_delay {*}$outside -min -10 $descriptor
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
# The scan ports reach the chip's pins through the top's buffers, with no top
# register between, so their budgets count from the chip's 400 and 500 ps. The
# top's buffers take up to about 210 ps in and 100 ps out, so the top keeps
# 620 ps of a scan input and 610 ps of a scan output.
set_input_delay {*}$outside -max 620 [get_ports scan_in*]
set_output_delay {*}$outside -max 610 [get_ports scan_out*]

# Scan enable only changes during shift, where it has most of a 10 ns cycle,
# and sign-off holds it at 0 in func. Against the functional budget its paths
# into the SRAM wrappers, whose clocks arrive well before the registers'
# mean, were the flow's worst and drew the repair away from real paths, so
# here it is taken to arrive with the clock. Its hold stays timed.
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# Scan chain heads
# The banks' layout flow takes the scan inputs 10 ps early, since a chain's
# first flop can now stand far from its scan_in pin. The front end repairs
# with 20 ps of hold margin already, and at 909 ps the extra buffers on its
# chain heads left flat setup from scan_in[3] at -10.3 ps (run record
# hold-recovery-4), so its scan inputs keep the budget of 0.
