# Global route, antenna repair and detailed route
source [file join [file dirname [info script]] common.tcl]

set run_start [clock seconds]
set step_start $run_start
set step_times {}
proc step_done {name} {
  global step_start step_times
  set now [clock seconds]
  lappend step_times [list $name [expr {$now - $step_start}]]
  set step_start $now
}

proc write_runtime {} {
  global build_dir step_times run_start
  set runtime [open $build_dir/reports/route_runtime.txt w]
  foreach entry $step_times {
    puts $runtime [format "%-28s %6d s" {*}$entry]
  }
  puts $runtime [format "%-28s %6d s" total [expr {[clock seconds] - $run_start}]]
  if {[info exists ::violations]} {
    puts $runtime "router violations left $::violations"
  }
  close $runtime
}

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

read_database $build_dir/5_cts.odb
set ::clock_tree_built 1
set sdc_file [file join $flow_dir sdc fre_flow.sdc]
if {[info exists ::env(FRE_SDC)]} {
  set sdc_file $::env(FRE_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# global route
# The same layer adjustment as the congestion map of the placement stage, so
# that map predicts this run. Without -allow_congestion the router stops with
# an error when overflow is left, and detailed routing never starts on it.
set_global_routing_layer_adjustment M2-M7 0.3
set congestion_report $build_dir/reports/6_route_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/6_1_global_route_failed.odb
  step_done "global route (failed)"
  write_runtime
  puts "global route left overflow. The congestion markers are in $congestion_report, and\
    $build_dir/6_1_global_route_failed.odb holds the partial routes."
  error "global route: $message"
}
write_db $build_dir/6_1_global_route.odb
step_done "global route"

estimate_parasitics -global_routing
puts "timing at SS, estimated from global routing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
step_done "timing at global route"

# antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# on this kit the repair finds nothing and inserts nothing.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $build_dir/reports/6_route_antennas_global.rpt
write_db $build_dir/6_2_antennas.odb
step_done "antenna repair"

# detailed route
set drc_report $build_dir/reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
write_db $build_dir/6_route.odb
step_done "detailed route"

# Each violation in the router's report starts with its type line.
if {![file exists $drc_report]} {
  error "detailed route wrote no report to $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detailed route: $violations violations left, report in $drc_report"
check_antennas -report_file $build_dir/reports/6_route_antennas.rpt
step_done "checks"

# timing with extracted parasitics
# The database is written first, because extraction drops the router's
# patches from the block.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
set ::env(TIMING_SPEF) $build_dir/6_route.spef
set timing_stage 6_route
source [file join $flow_dir report_timing.tcl]
step_done "extraction and timing"

write_runtime
puts "routing done in [expr {[clock seconds] - $run_start}] s"
