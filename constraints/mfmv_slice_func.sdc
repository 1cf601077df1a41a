# ----------------------------------------------------------------------
# mfmv_slice_func.sdc  Slice constraints, functional mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: the scan enable is held low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test mode is held low
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# The block's timing views are written without a clock driver, which
# the model would count into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load         5   [all_outputs]
set_max_transition 100 [current_design]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------

# The top registers every signal to and from the slices, and its wires
# between those registers and the slice pins take half of the 888.9 ps
# period. Each slice port therefore gets 444 ps outside the block and
# keeps 420 ps inside after the setup uncertainty. The minimum is 0,
# below the top registers' clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 444 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 444 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
