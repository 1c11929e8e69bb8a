# Threshold swap on setup slack, after the ECO's hold repair

set ::env(CORNERS) ss
source [file join [file dirname [info script]] common.tcl]

set run_start [clock seconds]
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

read_database $build_dir/6_eco_placed.odb
set block [ord::get_db_block]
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
# A swapped cell's nets lose their parasitics in the timer, and then read as
# bare pins, which made hold look 30 ps worse on a trial. The extracted file
# is read again after every round of swaps.
proc load_parasitics {} {
  if {[info exists ::env(LEAKAGE_ESTIMATE)]} {
    estimate_parasitics -placement
  } else {
    read_spef $::build_dir/6_route.spef
  }
}
load_parasitics

# candidates
# Only combinational cells and data buffers swap. A slower cell there can
# only add to every path through it, so hold cannot get worse; flops, clock
# gates and the clock trees keep their flavour, because a flop's hold time
# and the tree's balance change with it. ASAP7's three flavours share one
# footprint and pin shapes, so a swap needs no new wires.
proc flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

set candidates {}
set counts_before [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set split [flavour [$master getName]]
  if {$split eq ""} {
    continue
  }
  dict incr counts_before [lindex $split 1]
  set name [string map {\\ ""} [$inst getName]]
  if {[lindex $split 1] eq "R" || [$master isSequential] || [$inst isDoNotTouch]
      || [regexp {^(ICG|DFF|SDF|DLL|TAP|FILL|DECAP)} [$master getName]]
      || [regexp {^(clkbuf|clkload|delaybuf)} $name]
      || [regexp {^u_clocking\.(g_group|g_shift|u_ring_mux|u_scan_delay|u_ring_delay)} $name]} {
    continue
  }
  set outputs {}
  set clock_net 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
  }
  if {[llength $outputs] && !$clock_net} {
    lappend candidates [list $inst $split $outputs]
  }
}

proc worst_output_slack {outputs} {
  set worst ""
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc near_endpoints {limit} {
  set count 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $endpoints]
}

set margin 20.0
set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set near_before [near_endpoints $margin]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "leakage swap: %d candidates, WNS %.1f ps, %d endpoints within %.0f ps at SS" \
  [llength $candidates] $wns_before $near_before $margin]

# swaps
# Each cell moves by the slack through it at SS: far from critical to RVT,
# and an SLVT cell with less to spare to LVT. Paths that then fall under
# the margin take their swapped cells back, round by round.
set far 150.0
set near 60.0
set swapped {}
foreach entry $candidates {
  lassign $entry inst split outputs
  lassign $split stem vt
  set slack [worst_output_slack $outputs]
  if {$slack eq ""} {
    continue
  }
  if {$slack >= $far} {
    set target R
  } elseif {$vt eq "SL" && $slack >= $near} {
    set target L
  } else {
    continue
  }
  set new_master [[ord::get_db] findMaster ${stem}$target]
  if {$new_master eq "NULL"} {
    continue
  }
  dict set swapped $inst [list [[$inst getMaster] getName] ${stem}$target]
}
dict for {inst names} $swapped {
  $inst swapMaster [[ord::get_db] findMaster [lindex $names 1]]
}
load_parasitics
puts "leakage swap: [dict size $swapped] cells swapped"

set reverted 0
for {set round 0} {$round < 8} {incr round} {
  set back {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $swapped $inst] && ![dict exists $back $inst]} {
        dict set back $inst 1
      }
    }
  }
  if {[dict size $back] == 0} {
    break
  }
  dict for {inst -} $back {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $swapped $inst] 0]]
    dict unset swapped $inst
  }
  load_parasitics
  incr reverted [dict size $back]
  puts "leakage swap round $round: [dict size $back] cells back on paths under $margin ps"
}

set counts_after [dict create R 0 L 0 SL 0]
set moves [dict create]
foreach inst [$block getInsts] {
  set split [flavour [[$inst getMaster] getName]]
  if {$split ne ""} {
    dict incr counts_after [lindex $split 1]
  }
}
dict for {inst names} $swapped {
  dict incr moves "[lindex [flavour [lindex $names 0]] 1] to [lindex [flavour [lindex $names 1]] 1]"
}
set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set near_after [near_endpoints $margin]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]

write_db $build_dir/6_eco_placed.odb

set report [open $build_dir/reports/6_eco_leakage.rpt w]
puts $report "Threshold swap on the ECO database, flow constraints at SS, extracted parasitics, 5% derates"
puts $report ""
puts $report [format "%-34s %10s %10s" "" before after]
foreach vt {SL L R} label {"SLVT cells" "LVT cells" "RVT cells"} {
  puts $report [format "%-34s %10d %10d" $label [dict get $counts_before $vt] [dict get $counts_after $vt]]
}
set total [tcl::mathop::+ {*}[dict values $counts_before]]
puts $report [format "%-34s %9.2f%% %9.2f%%" "SLVT share of the cells" \
  [expr {100.0 * [dict get $counts_before SL] / $total}] [expr {100.0 * [dict get $counts_after SL] / $total}]]
puts $report [format "%-34s %10.1f %10.1f" "setup WNS at SS (ps)" $wns_before $wns_after]
puts $report [format "%-34s %10d %10d" "endpoints within $margin ps at SS" $near_before $near_after]
puts $report [format "%-34s %10.1f %10.1f" "hold WNS at SS (ps)" $hold_before $hold_after]
puts $report ""
puts $report "[llength $candidates] candidates, [expr {[dict size $swapped] + $reverted}] swapped, $reverted taken back"
dict for {move count} $moves {
  puts $report "  $move: $count"
}
puts $report [format "total %d s" [expr {[clock seconds] - $run_start}]]
close $report
puts [read [open $build_dir/reports/6_eco_leakage.rpt]]

