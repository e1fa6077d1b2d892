# Generated from constraints/shift.sdc on the final layout by make views, and committed by make views-update. Do not edit.
# Units are ps and fF, as in the ASAP7 libraries.

# TEST PORTS
# scan_en and test_mode are held at 1 in scan shift: every chain shifts and
# the tester drives each reset pin straight into its domain.
# scan shift mode
set_case_analysis 1 [get_ports scan_en]
# test mode, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# The tester drives one 100 MHz clock into all three clock pins.
create_clock -name scan_clk -period 10000 [get_ports {clk_core fwd_clk hclk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_propagated_clock [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
# typical-only SRAM views, late side
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
# Every data port, resets included, is timed at 40% of the test clock.
# scan_clk budgets count from u_matcher_ctrl.frame_base[2][17]$_DFFE_PP_/CLK, the register nearest the mean scan_clk arrival (243.3 ps at SS)
set_input_delay -clock scan_clk -reference_pin [get_pins {u_matcher_ctrl.frame_base[2][17]$_DFFE_PP_/CLK}] -max 4000 [all_inputs -no_clocks]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_matcher_ctrl.frame_base[2][17]$_DFFE_PP_/CLK}] -min 0 [all_inputs -no_clocks]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_matcher_ctrl.frame_base[2][17]$_DFFE_PP_/CLK}] -max 4000 [all_outputs]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_matcher_ctrl.frame_base[2][17]$_DFFE_PP_/CLK}] -min 0 [all_outputs]

# SCAN FLOP DATA PINS
# With scan_en at 1 on every SE pin, a scan flop loads SI: its next state in
# the library, (!D * !SE) + (!D * !SI) + (SE * !SI), does not depend on D.
# D is therefore not sampled in shift, and paths from registers that cross
# clock domains in func, which meet here on one test clock, get no hold check
# at D. Ports keep theirs. make check-scan-enable shows that every SE pin is
# on scan_en.
# D of every scan flop, not sampled while scan_en is 1
set_false_path -hold -from [all_registers -clock_pins] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
