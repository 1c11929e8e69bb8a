# Functional mode for the Liberty timing models of the block

set sdc_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# mode
# The groups run on core_clk and the ring on ring_clk, and every flop takes
# its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk and scan_in are held low outside test mode.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# ports
# write_timing_model counts a clock port's driving cell into every arc of the
# model, and the top's own tree drives these pins, so the clock ports get only
# a slew. 20 ps is what the BUFx4 driver of the other inputs gives them at SS.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_input_transition 20 [get_ports {core_clk ring_clk}]
set_load 4 [all_outputs]

# margins as in every mode
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source $sdc_dir/fre_links.sdc
