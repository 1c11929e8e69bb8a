# Detailed route of the ECO, then extraction and timing

set ::env(CORNERS) "ss ff"
source [file join [file dirname [info script]] common.tcl]

set run_start [clock seconds]
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

read_database $build_dir/6_eco_placed.odb
set block [ord::get_db_block]

# blocked pins
# A detailed route that stopped with DRT-1231 names a pin without an access
# point, on a net that the ECO did not touch. The driver script collects
# those pins, and their nets lose their wires too, so the router gives them
# new access.
set blocked_file $build_dir/6_eco_blocked_pins.txt
set ripped 0
if {[file exists $blocked_file]} {
  set handle [open $blocked_file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
      error "eco route: cannot read the pin '$line' in $blocked_file"
    }
    set inst [$block findInst [string map {\\ ""} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco route: no instance $inst_name in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: no connected pin $pin_name on $inst_name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
}
puts "eco route: $ripped nets on blocked pins lose their wires"

# detailed route
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco route: $unrouted signal nets without wires"
# With nothing to route, the routed database stands, and so does its report.
set drc_report $build_dir/reports/6_eco_drc.rpt
if {$unrouted > 0} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
} else {
  file copy -force $build_dir/reports/6_route_drc.rpt $drc_report
}
write_db $build_dir/6_eco.odb
set route_seconds [expr {[clock seconds] - $run_start}]

if {![file exists $drc_report]} {
  error "detailed route wrote no report to $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco detailed route: $violations violations left, report in $drc_report"

# timing with extracted parasitics
set ::clock_tree_built 1
set sdc_file [file join $flow_dir sdc fre_flow.sdc]
if {[info exists ::env(FRE_SDC)]} {
  set sdc_file $::env(FRE_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_eco.spef
}

set report [open $build_dir/reports/6_eco.rpt w]
foreach pass {func capture shift} {
  set name $build_dir/reports/6_eco_repair[expr {$pass eq "func" ? "" : "_$pass"}].rpt
  set handle [open $name]
  puts $report [string trim [read $handle]]
  puts $report ""
  close $handle
}
puts $report ""
puts $report "after the incremental route"
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach min_max {max min} {
    puts $report [format "%s %-5s WNS %7.1f ps  TNS %9.1f ps" $corner \
      [expr {$min_max eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
  }
}
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
puts $report "slew and capacitance violators: [regexp -all -line {VIOLATED} $text]"
puts $report "$ripped nets on blocked pins routed again, $unrouted nets without wires before the route"
puts $report "router violations left $violations"
puts $report [format "detailed route %d s, total %d s" $route_seconds [expr {[clock seconds] - $run_start}]]
close $report
puts [read [open $build_dir/reports/6_eco.rpt]]
if {$violations > 0} {
  error "eco route: $violations router violations left"
}
