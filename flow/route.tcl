# Global route, repair on its parasitics, antenna repair and detailed route

# Repair sees the slow and the fast corner, as at the clock stage.
set ::env(CORNERS) "ss ff"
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

# The stage can stop once the antenna step has written its database
# (ROUTE_STOP=global), so that global route and its repair are judged before
# detailed routing, and start again there (ROUTE_FROM=detail).
set route_from global
if {[info exists ::env(ROUTE_FROM)]} {
  set route_from $::env(ROUTE_FROM)
}
set route_stop ""
if {[info exists ::env(ROUTE_STOP)]} {
  set route_stop $::env(ROUTE_STOP)
}
if {$route_from eq "detail"} {
  read_database $build_dir/6_2_antennas.odb
} else {
  read_database $build_dir/5_cts.odb
}
set ::clock_tree_built 1
set sdc_file [file join $flow_dir sdc fre_flow.sdc]
if {[info exists ::env(FRE_SDC)]} {
  set sdc_file $::env(FRE_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# derates as at sign-off
# The macro has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

if {$route_from ne "detail"} {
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
  step_done "global route"

  proc corner_slack {} {
    set lines {}
    foreach corner {ss ff} {
      set scene [sta::find_scene $corner]
      foreach min_max {max min} {
        lappend lines [format "%s %-5s WNS %7.1f ps  TNS %9.1f ps" $corner \
          [expr {$min_max eq "max" ? "setup" : "hold"}] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
      }
    }
    tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
    lappend lines "slew and capacitance violators: [regexp -all -line {VIOLATED} $text]"
    return [join $lines \n]
  }

  estimate_parasitics -global_routing
  set slack_global [corner_slack]
  puts "timing estimated from global routing, 5% derates\n$slack_global"
  step_done "timing at global route"

  # repair before detailed routing
  # On route-2, extraction moved setup at SS by up to -13 ps against global
  # routing, and the setup margin covers that. The hold margin covers 99% of
  # the endpoints within 30 ps: on the routed database of release 1.0's flow
  # (run hold-corr-1, scripts/hold_correlation.tcl), extracted hold at FF came
  # out 1.1 to 1.4 ps below global route on average, 8.8 to 10.9 ps below at
  # the first percentile and 21 to 25 ps below at worst, in every mode. The
  # ECO on extracted parasitics mends the few it leaves.
  set setup_margin 15
  set hold_margin 11
  # The clock trees stay as built. The clock gates, which the clock stage
  # holds, are let go for repair_design and held again after it:
  # repair_design skips clock nets but may buffer a gate's enable, and
  # cannot put a buffer before a held pin (RSZ-3006 on a net of the verdict
  # crossbar that drives a gate's ENA among its loads).
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]
        || [regexp {^u_clocking\.(g_group|g_shift|u_ring_mux|u_scan_delay|u_ring_delay)} $name]} {
      $inst setDoNotTouch 1
    }
  }
  set cells_before [llength [[ord::get_db_block] getInsts]]
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
  repair_design -slew_margin 20 -cap_margin 20
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/6_route_congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_utilization 75
  repair_timing -hold -hold_margin $hold_margin -max_utilization 75
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/reports/6_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  set slack_repaired [corner_slack]
  set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  puts "after repair, $cells_added cells added\n$slack_repaired"
  set report [open $build_dir/reports/6_route_repair.rpt w]
  puts $report "Global-route parasitics, 5% derates, margins $setup_margin ps setup and $hold_margin ps hold"
  puts $report "\nbefore repair\n$slack_global\n\nafter repair, $cells_added cells added\n$slack_repaired"
  close $report
  write_db $build_dir/6_1_global_route.odb
  step_done "repair at global route"

  # antennas
  # The ASAP7 technology LEF has no antenna rules and the library no diode, so
  # on this kit the repair finds nothing and inserts nothing.
  repair_antennas -iterations 5 -ratio_margin 10
  check_antennas -report_file $build_dir/reports/6_route_antennas_global.rpt
  write_db $build_dir/6_2_antennas.odb
  step_done "antenna repair"

  if {$route_stop eq "global"} {
    write_runtime
    puts "route stage stopped after global route and repair, as ROUTE_STOP asks"
    exit
  }
}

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
