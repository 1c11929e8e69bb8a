# Shift mode with one clock per group from the delay line

set sdc_dir [file dirname [info script]]

# clocks
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

# Group g takes tap g of the delay line, g ns after scan_clk, through its
# group mux. The ring flops take the group 1 tap through a short delay line
# of their own, so they belong to group 1.
create_generated_clock -name shift_group0 -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocking.g_group[0].u_group_mux.u_mux/Y}]
create_generated_clock -name shift_group1 -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocking.g_group[1].u_group_mux.u_mux/Y}]
create_generated_clock -name shift_group2 -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocking.g_group[2].u_group_mux.u_mux/Y}]
create_generated_clock -name shift_group3 -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocking.g_group[3].u_group_mux.u_mux/Y}]
create_generated_clock -name shift_ring -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocking.u_ring_mux.u_mux/Y}]

# mode
# In test operation every group runs on a scan clock and resets are held off.
set_case_analysis 1 [get_ports test_mode]
# In shift every flop takes its SI input and each group mux its tap.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks reach only the group and ring muxes, which test_mode
# holds on the scan clocks.
set_case_analysis 0 [get_ports {core_clk ring_clk}]
# Every clock gate has its SE pin on scan_en or test_mode, both 1 here, so
# each gate passes every edge of its group clock. With SE at 1 the timer
# disables the gate's only rising CLK to GCLK arc and leaves the flops behind
# the gate untimed. SE is therefore held at 0 on the gates' own pins, where
# the timer keeps that arc, so the flops behind every gate are timed on the
# edges that the gate passes in this mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

source $sdc_dir/fre_common.sdc
source /opt/signoff/sdc.tcl

# scan chains, four to a group
set group0 [at_mean_arrival shift_group0]
set_input_delay {*}$group0 -max 1600 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$group0 -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$group0 -max 1600 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$group0 -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set group1 [at_mean_arrival shift_group1]
set_input_delay {*}$group1 -max 1600 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$group1 -min 0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$group1 -max 1600 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$group1 -min 0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set group2 [at_mean_arrival shift_group2]
set_input_delay {*}$group2 -max 1600 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$group2 -min 0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$group2 -max 1600 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$group2 -min 0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

set group3 [at_mean_arrival shift_group3]
set_input_delay {*}$group3 -max 1600 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$group3 -min 0 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$group3 -max 1600 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$group3 -min 0 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# functional ports as the tester drives them
set_input_delay {*}$group0 -max 1600 [get_ports {cmd*_valid cmd*_data*}]
set_input_delay {*}$group0 -min 0 [get_ports {cmd*_valid cmd*_data*}]
set_output_delay {*}$group0 -max 1600 [get_ports cmd*_credit]
set_output_delay {*}$group0 -min 0 [get_ports cmd*_credit]

set_output_delay {*}$group3 -max 1600 [get_ports {vrd*_valid vrd*_data*}]
set_output_delay {*}$group3 -min 0 [get_ports {vrd*_valid vrd*_data*}]
set_input_delay {*}$group3 -max 1600 [get_ports vrd*_credit]
set_input_delay {*}$group3 -min 0 [get_ports vrd*_credit]

set ring [at_mean_arrival shift_ring]
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# In test mode the tester drives the reset pins like any other input, and the
# synchronized resets are held inactive.
set_input_delay {*}$group1 -max 1600 [get_ports core_rst_n]
set_input_delay {*}$group1 -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 1600 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# paths between groups
# No chain leaves its group, so in shift every path into a later group ends
# on a D pin that scan_en deselects, or on a macro pin whose contents do not
# matter while shifting. The later group is clocked 1 to 3 ns after the
# launch, so hold on these paths means nothing. Setup stays timed. The ring
# flops shift with group 1.
set_false_path -hold -from [get_clocks shift_group0] -to [get_clocks {shift_group1 shift_group2 shift_group3 shift_ring}]
set_false_path -hold -from [get_clocks {shift_group1 shift_ring}] -to [get_clocks {shift_group2 shift_group3}]
set_false_path -hold -from [get_clocks shift_group2] -to [get_clocks shift_group3]
