# ----------------------------------------------------------------------
# mfmv_top_shift.sdc  Top constraints, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester runs both clocks at 200 MHz, in phase
create_clock -name clk      -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name axil_clk -period 5000 -waveform {0 2500} [get_ports axil_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# The two clock pins may differ by 30 ps, added to crossings both ways
set_clock_uncertainty -from clk      -to axil_clk -setup 55
set_clock_uncertainty -from clk      -to axil_clk -hold  35
set_clock_uncertainty -from axil_clk -to clk      -setup 55
set_clock_uncertainty -from axil_clk -to clk      -hold  35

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# Ports
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]

# Ports on clk
set clk_inputs  [get_ports -filter "direction == input"  {pipe* dma_* rst_n scan_en test_mode scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {pipe* dma_* irq scan_out*}]

set_input_delay  {*}$outside -max 2000 $clk_inputs
set_input_delay  {*}$outside -min 0    $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0    $clk_outputs

# AXI4-Lite ports and their reset, on axil_clk
set axil_inputs  [get_ports -filter "direction == input"  {axil_a* axil_w* axil_b* axil_r*}]
set axil_outputs [get_ports -filter "direction == output" {axil_a* axil_w* axil_b* axil_r*}]

set_input_delay  {*}$outside_axil -max 2000 $axil_inputs
set_input_delay  {*}$outside_axil -min 0    $axil_inputs
set_output_delay {*}$outside_axil -max 2000 $axil_outputs
set_output_delay {*}$outside_axil -min 0    $axil_outputs
