# Clock gate arcs that constants disable on the block, under the shift constraints and under the ECO shift pass's pin holds
set ::env(CORNERS) "ss ff"
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_database $build_dir/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join $flow_dir sdc fre_shift.sdc]
set_propagated_clock [all_clocks]
proc count_arcs {} {
  tee -variable text -quiet {report_disabled_edges}
  return [regexp -all -line {^\S+ CLK GCLK constant} $text]
}
puts "ports held at 1: [count_arcs] gate arcs disabled"
unset_case_analysis [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_pins {u_clocking.g_group[*].u_group_mux.u_mux/B2 u_clocking.u_ring_mux.u_mux/B2}]
set_case_analysis 0 [get_pins {u_clocking.g_group[*].u_group_mux.u_mux/A2 u_clocking.u_ring_mux.u_mux/A2}]
set_case_analysis 1 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/B2}]
set_case_analysis 0 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/A2}]
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_enables [get_pins "[$inst getName]/SE"]
  }
}
set_case_analysis 1 $scan_enables
puts "pins held in place of the ports: [count_arcs] gate arcs disabled"
