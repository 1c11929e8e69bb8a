# Capture mode with scan_clk aligned on every group

set sdc_dir [file dirname [info script]]

# clocks
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

# mode
# In test operation every group runs on a scan clock and resets are held off.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks reach only the group and ring muxes, which test_mode
# holds on the scan clocks.
set_case_analysis 0 [get_ports {core_clk ring_clk}]
# scan_en stays free at the port, because its paths to the scan enables are
# timed in this mode. The shift muxes are held on scan_clk at their own pins.
set_case_analysis 1 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/A2}]
set_case_analysis 0 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/B2}]
# The eight BIST bank gates have their SE pin on test_mode, which is 1 here,
# so they pass every edge of scan_clk. With SE at 1 the timer disables the
# gate's only rising CLK to GCLK arc and leaves the BIST bank registers
# untimed, so SE is held at 0 on these gates' own pins, where the timer keeps
# that arc. The other gates have SE on scan_en, which stays free.
set_case_analysis 0 [get_pins {g_bank[*].u_bist_bank.u_clock_gate.u_icg/SE}]

source $sdc_dir/fre_common.sdc
source /opt/signoff/sdc.tcl

# Every port, the reset pins too, as the tester drives it. The synchronized
# resets are held inactive in test mode.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 1600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

set_input_delay {*}$outside -max 1600 [get_ports {cmd*_valid cmd*_data* vrd*_credit ring_in_valid ring_in_data* core_rst_n ring_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cmd*_valid cmd*_data* vrd*_credit ring_in_valid ring_in_data* core_rst_n ring_rst_n}]
set_output_delay {*}$outside -max 1600 [get_ports {cmd*_credit vrd*_valid vrd*_data* ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd*_credit vrd*_valid vrd*_data* ring_out_valid ring_out_data*}]

# scan_en to the shift mux selects
# The tester moves scan_en 5.5 to 7 ns after a scan_clk edge and skips two
# pulses, so the next edge comes 12 ns after the last. The selects must settle
# within the 5 ns after the latest change, while every tap is low. The bound
# counts from the port's 1.6 ns input delay, so it is 1.6 + 5 ns.
set_max_delay 6600 -from [get_ports scan_en] -to [get_pins {u_clocking.g_shift[*].u_shift_mux.u_select_inv/A}]
