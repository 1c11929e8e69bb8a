# Functional mode with the core and ring clocks

set sdc_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# mode
# In functional operation the groups run on core_clk and the ring on ring_clk.
set_case_analysis 0 [get_ports test_mode]
# Every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk and scan_in low outside test mode. They reach only
# the clock muxes, which test_mode holds on the functional clocks, and the SI
# pins, which scan_en deselects.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

source $sdc_dir/fre_common.sdc
source $sdc_dir/fre_links.sdc
