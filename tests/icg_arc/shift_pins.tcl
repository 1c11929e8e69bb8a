# Hold at FF of given SI pins under the shift constraints, FF loaded alone (DB, SPEF and PINS from the environment)
set ::env(CORNERS) ff
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_database $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join $flow_dir sdc fre_shift.sdc]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
read_spef $::env(SPEF)
proc count_arcs {} {
  tee -variable text -quiet {report_disabled_edges}
  return [regexp -all -line {^\S+ CLK GCLK constant} $text]
}
set pins {}
foreach line [split [string trim $::env(PINS)] \n] { lappend pins [get_pins $line] }
proc show {label} {
  global pins
  puts "$label: gate arcs disabled [count_arcs]"
  puts [format "  ff hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach pin $pins {
    set paths [find_timing_paths -path_delay min -to $pin]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    puts "  [get_full_name $pin] FF hold $slack"
  }
}
show "shift constraints as signed off"
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gate_enables [get_pins "[$inst getName]/SE"] }
}
set_case_analysis 0 $gate_enables
show "shift constraints, clock gate SE pins at 0"
report_checks -path_delay min -format end -group_path_count 5
