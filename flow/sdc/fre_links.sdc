# Functional ports, reset pins and the ring to core crossings

source /opt/signoff/sdc.tcl

# west: command links
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {cmd*_valid cmd*_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd*_valid cmd*_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports cmd*_credit]
set_output_delay {*}$core_outside -min 0 [get_ports cmd*_credit]

# east: verdict links
set_output_delay {*}$core_outside -max 400 [get_ports {vrd*_valid vrd*_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {vrd*_valid vrd*_data*}]
set_input_delay {*}$core_outside -max 550 [get_ports vrd*_credit]
set_input_delay {*}$core_outside -min 0 [get_ports vrd*_credit]

# north: register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# reset pins
# They count from the mean register arrival like the other ports, so that
# the flow constraints can add the tester's scan_clk delay on the same pins.
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$ring_outside [get_ports ring_rst_n]
# Both reset pins are asynchronous and reach only the first stages of their
# synchronizers. One core period keeps each wire from a pin short, so that
# a reset edge reaches every synchronizer within one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to the functional clocks. In test
# mode the tester drives the pins on scan_clk, and that hold stays timed.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to [get_clocks {core_clk ring_clk}]

# ring to core crossings
# The domains meet only in the register handshake. Request and acknowledge
# enter two-flop synchronizers, and the access and answer words stay stable
# from the edge that launches them until the synchronized level has been
# seen, which takes at least two periods of the receiving side. One core
# period from the launching flop bounds every crossing path with margin.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so hold between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
