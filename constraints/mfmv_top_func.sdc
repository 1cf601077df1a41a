# ----------------------------------------------------------------------
# mfmv_top_func.sdc  Top constraints, functional mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# axil_clk is clk divided by two in the SoC's generator, with coincident
# rising edges, so both are timed together as one synchronous system
create_clock -name clk      -period 888.9  -waveform {0 444.45} [get_ports clk]
create_clock -name axil_clk -period 1777.8 -waveform {0 888.9}  [get_ports axil_clk]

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

# Functional mode: the scan enable is held low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test mode is held low
set_case_analysis 0 [get_ports test_mode]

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

# Pipe ports
set pipe_inputs  [get_ports -filter "direction == input"  pipe*]
set pipe_outputs [get_ports -filter "direction == output" pipe*]

set_input_delay  {*}$outside -max 355 $pipe_inputs
set_input_delay  {*}$outside -min 0   $pipe_inputs
set_output_delay {*}$outside -max 355 $pipe_outputs
set_output_delay {*}$outside -min 0   $pipe_outputs

# DMA ports
set dma_inputs  [get_ports -filter "direction == input"  dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]

set_input_delay  {*}$outside -max 445 $dma_inputs
set_input_delay  {*}$outside -min 0   $dma_inputs
set_output_delay {*}$outside -max 445 $dma_outputs
set_output_delay {*}$outside -min 0   $dma_outputs

# AXI4-Lite ports and their reset, on axil_clk
set axil_inputs  [get_ports -filter "direction == input"  {axil_a* axil_w* axil_b* axil_r*}]
set axil_outputs [get_ports -filter "direction == output" {axil_a* axil_w* axil_b* axil_r*}]

set_input_delay  {*}$outside_axil -max 800 $axil_inputs
set_input_delay  {*}$outside_axil -min 0   $axil_inputs
set_output_delay {*}$outside_axil -max 800 $axil_outputs
set_output_delay {*}$outside_axil -min 0   $axil_outputs

# Core reset, interrupt and test ports
set other_inputs  [get_ports {rst_n scan_en test_mode scan_in*}]
set other_outputs [get_ports {irq scan_out*}]

set_input_delay  {*}$outside -max 445 $other_inputs
set_input_delay  {*}$outside -min 0   $other_inputs
set_output_delay {*}$outside -max 445 $other_outputs
set_output_delay {*}$outside -min 0   $other_outputs

# The scan inputs reach only SI pins of scan flip-flops, here and in the
# slices, and the held scan enable selects D in all of them, so they
# have no setup path in this mode (checks/scan_in_cone.py shows the
# fan-out). Shift mode times them at 200 MHz. Hold stays checked. They
# are bounded by two axil_clk periods rather than cut, since one of the
# top's chains starts at a register on axil_clk, and a cut path between
# the clocks has no bound (runs top-l10 to top-l21). The hold repair's
# delay cells on these inputs took scan_in[64] to 1,872.8 ps against a
# bound of one period in run top-l22's final stage.
set_max_delay -ignore_clock_latency 3555.6 -from [get_ports scan_in*]
