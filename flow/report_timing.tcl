# Setup timing at SS on the database of any stage

# A stage that sources this with its design loaded sets timing_stage first.
# Run alone, it reads TIMING_DB and names the report after its file.
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] common.tcl]
  set timing_db $build_dir/4_place.odb
  if {[info exists ::env(TIMING_DB)]} {
    set timing_db $::env(TIMING_DB)
  }
  set timing_stage [file rootname [file tail $timing_db]]
  if {[info exists ::env(TIMING_STAGE)]} {
    set timing_stage $::env(TIMING_STAGE)
  }
  read_database $timing_db
  set sdc_file [file join $flow_dir sdc fre_flow.sdc]
  if {[info exists ::env(FRE_SDC)]} {
    set sdc_file $::env(FRE_SDC)
  }
  read_sdc $sdc_file
}

# derates
# The macro has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# clocks
set block [ord::get_db_block]
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers > 0} {
  set_propagated_clock [all_clocks]
  set clock_note "propagated ($clock_buffers tree buffers)"
} else {
  set clock_note "ideal"
}

# parasitics
# A routed database comes with its SPEF in TIMING_SPEF.
if {[info exists ::env(TIMING_SPEF)]} {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $::env(TIMING_SPEF)
    }
  } else {
    read_spef $::env(TIMING_SPEF)
  }
  set parasitics_note "SPEF $::env(TIMING_SPEF)"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }
  if {$routed && ![catch {estimate_parasitics -global_routing}]} {
    set parasitics_note "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics_note "estimated from placement"
  }
}

# Units are named by the first level of the hierarchy, or the first two
# under a generate loop (g_bank[3].u_pipe). Ports are their own unit.
proc timing_unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set parts [split [get_full_name [$pin instance]] .]
  if {[llength $parts] == 1} {
    return top
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc timing_object {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# A path lists its pins from the endpoint back through the launch register
# into the clock network. The launch point is the first register or macro
# output on that way back, or else the input port at its end. Depth counts
# the cells in between, with buffers and inverters apart so that repair can
# be told from logic.
proc timing_stage {path} {
  set pins [$path pins]
  set launch [lindex $pins end]
  set data_pins {}
  foreach pin [lrange $pins 1 end] {
    if {![$pin is_top_level_port] && [$pin is_driver] && \
        [regexp {^(SDF|DFF|DHL|DLL|fakeram)} [get_property [$pin instance] ref_name]]} {
      set launch $pin
      break
    }
    lappend data_pins $pin
  }
  set cells 0
  set buffers 0
  set seen {}
  foreach pin $data_pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    incr cells
    if {[regexp {^(BUF|INV|HB)} [get_property $instance ref_name]]} {
      incr buffers
    }
  }
  return [list $launch $cells $buffers]
}

set report_file $build_dir/reports/${timing_stage}_timing.rpt
set report [open $report_file w]
puts $report "Setup timing at SS, $timing_stage"
puts $report "clocks $clock_note, parasitics $parasitics_note"
puts $report "derates 5% early and late on cells and nets, 10% on fakeram_256x128"
puts $report ""

# slack by path group: one a clock, and the crossings under set_max_delay
# in their own group
find_timing_paths -path_delay max -group_path_count 1
puts $report [format "%-24s %12s %12s %10s" "path group" "slack (ps)" "TNS (ps)" violations]
set summary {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  # Each search frees the paths of the one before, so every figure is
  # taken before the next search.
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {![llength $worst]} {
    continue
  }
  set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
  set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
  }
  set line [format "%-24s %12.1f %12.1f %10d" $group $wns $tns [llength $ends]]
  puts $report $line
  lappend summary $line
}
close $report

with_output_to_variable totals {
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
set report [open $report_file a]
puts $report ""
puts -nonewline $report $totals

# worst endpoints with their stage
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
puts $report ""
puts $report "Worst endpoints"
puts $report [format "%8s %5s %5s  %-24s %-24s  %s -> %s" "slack" cells bufs "launch unit" "capture unit" launch capture]
set stages {}
foreach end $ends {
  set path [$end path]
  set slack [sta::time_sta_ui [$end slack]]
  lassign [timing_stage $path] start_pin cells buffers
  set launch_unit [timing_unit $start_pin]
  set capture_unit [timing_unit [$end pin]]
  puts $report [format "%8.1f %5d %5d  %-24s %-24s  %s -> %s" $slack $cells $buffers \
    $launch_unit $capture_unit [timing_object $start_pin] [get_full_name [$end pin]]]
  if {$slack < 0.0} {
    set key "[regsub -all {\[\d+\]} $launch_unit {[*]}] -> [regsub -all {\[\d+\]} $capture_unit {[*]}]"
    if {![dict exists $stages $key]} {
      dict set stages $key [list $slack 0 0]
    }
    lassign [dict get $stages $key] stage_worst stage_count stage_depth
    dict set stages $key [list $stage_worst [incr stage_count] [expr {max($stage_depth, $cells)}]]
  }
}

puts $report ""
puts $report "Failing stages among those endpoints"
puts $report [format "%8s %9s %9s  %s" "worst" endpoints "max cells" "launch unit -> capture unit"]
if {![dict size $stages]} {
  puts $report "none"
}
foreach key [dict keys $stages] {
  lassign [dict get $stages $key] stage_worst stage_count stage_depth
  puts $report [format "%8.1f %9d %9d  %s" $stage_worst $stage_count $stage_depth $key]
}
close $report

# worst paths in full, then size
tee -file $report_file -append -quiet [list report_checks -path_delay max -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
tee -file $report_file -append -quiet [list report_checks -path_delay min -group_path_count 1 \
  -format full_clock_expanded -digits 1]
tee -file $report_file -append -quiet report_design_area
tee -file $report_file -append -quiet report_cell_usage

puts "timing at SS, $timing_stage ($parasitics_note), report in $report_file"
foreach line $summary {
  puts $line
}
puts -nonewline $totals
