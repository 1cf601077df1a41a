# ----------------------------------------------------------------------
# mfmv_slice_shift.sdc  Slice constraints, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The tester shifts at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: the scan enable is held high
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the test mode is held high
set_case_analysis 1 [get_ports test_mode]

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

# As in functional mode, half the period lies outside the slice: the
# top's shift budget of 2000 ps at its pins plus its own wiring fits in
# 2500 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 2500 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
