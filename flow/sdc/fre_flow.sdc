# Physical flow constraints, with every clock present and the test pins free

set sdc_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

# test_mode is left free, so every group and ring mux passes both its
# functional clock and scan_clk. The two never drive the flops at the same
# time, because test_mode is static and changes only with every clock stopped.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group scan_clk

# The shift muxes are held on scan_clk, which aligns the groups as in capture.
# Inside a group shift sees the same tree, and no chain leaves its group, so
# the delay line offsets need no repair here.
set_case_analysis 1 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/A2}]
set_case_analysis 0 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/B2}]

source $sdc_dir/fre_common.sdc
source $sdc_dir/fre_links.sdc

# test pins as the tester drives them
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 1600 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 1600 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# In capture and shift the reset pins come from the tester on scan_clk, and a
# synchronizer's first stage samples them on its D pin. Their hold is
# repaired here, with delay on the reset inputs. Setup from the pins stays
# under the one-period bound above.
set_input_delay {*}$scan_outside -min 0 -add_delay [get_ports {core_rst_n ring_rst_n}]

