# Clock trees, then setup and hold repair at SS and FF

# Repair sees the slow and the fast corner in one session, so hold is mended
# at FF in the same pass that keeps setup at SS.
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

read_database $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock structure
set group_muxes {}
set clock_cells {}
set delay_cells {}
set macros {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[regexp {^u_clocking\.g_group\[(\d)\]\.u_group_mux\.u_mux$} $name -> group]} {
    dict set group_muxes $group $inst
  } elseif {$name eq "u_clocking.u_ring_mux.u_mux"} {
    dict set group_muxes ring $inst
  }
  if {[regexp {^u_clocking\.(g_group|g_shift|u_ring_mux)} $name] && ![string match SDF* [$master getName]]} {
    lappend clock_cells $inst
  } elseif {[regexp {^u_clocking\.u_(scan|ring)_delay\.} $name]} {
    lappend delay_cells $inst
  } elseif {[string match ICG* [$master getName]]} {
    lappend clock_cells $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}
if {[dict size $group_muxes] != 5} {
  error "found clock muxes for [dict keys $group_muxes], expected groups 0 to 3 and ring"
}

# The tree builder sees the functional clocks alone. With scan_clk defined it
# would also buffer the shift delay line and the nets between the muxes.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The delay line keeps its cells and wires as drawn.
foreach inst $delay_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# The tree builder moves a clock mux to the middle of its sinks. Locked, the
# muxes stay beside the clock pins at the south, and each group's trunk lies
# behind its mux, where core_clk and scan_clk share it.
foreach inst $clock_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# The tree builder would give the macros a tree of their own, clocked well
# before the flops, so their clock pins join the register tree afterwards.
foreach inst $macros {
  [$inst findITerm clk] disconnect
}
step_done "setup"

# clock trees
# Route-2's leaf nets over the BIST flops of a bank reached 75 um across and
# 74.6 ps of clock slew at TT against 60. Leaves of at most 12 sinks within
# 30 um keep each leaf wire short.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30
repair_clock_nets
detailed_placement
step_done "clock tree synthesis"

# constraints with the built tree
# Port budgets now count from the mean arrival at the registers. The SDC is
# read again once the tree is final.
set ::clock_tree_built 1
set sdc_file [file join $flow_dir sdc fre_flow.sdc]
if {[info exists ::env(FRE_SDC)]} {
  set sdc_file $::env(FRE_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sinks below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]]} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clock arrival at a pin, early and late, in ps. A pin can also carry
# data arrivals on the same clock, from a clock gate's enable or a mux
# select, and those come well after the clock's own, so the earliest wins.
proc clock_arrival {pin clock corner} {
  tee -variable text -quiet [list report_arrival -scene $corner $pin]
  set best {}
  foreach {- early late} [regexp -all -inline "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text] {
    if {$best eq "" || $late < [lindex $best 1]} {
      set best [list $early $late]
    }
  }
  if {$best eq ""} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return $best
}

# late arrivals at SS, early ones at FF
proc arrivals {iterms clock corner} {
  set side [expr {$corner eq "ss" ? 1 : 0}]
  set times {}
  foreach iterm $iterms {
    lappend times [lindex [clock_arrival [sta_pin $iterm] $clock $corner] $side]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc group_flops {mux} {
  set flops {}
  foreach iterm [clock_sinks [[$mux findITerm Y] getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  return $flops
}

# One BUFx12 stage behind a mux, placed at the mux.
proc buffer_mux {mux name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[[$mux findITerm Y] getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_$name -net_name clknet_$name
}

# Scan balancing moves flops between groups, so a bank's pipeline flops are
# looked for under every group.
proc bank_flops {muxes bank} {
  set flops {}
  foreach group {0 1 2 3} {
    foreach iterm [group_flops [dict get $muxes $group]] {
      if {[string match "g_bank?\\\[$bank?\\\].u_pipe.*" [[$iterm getInst] getName]]} {
        lappend flops $iterm
      }
    }
  }
  return $flops
}

# group balance
# The AO22 muxes are too weak for the trunks behind them, so each gets a
# buffer first. The groups meet at the muxes, and a group whose flops are
# clocked early then gets more stages there, about 20 ps each at SS, until it
# comes within 12 ps of the latest group.
dict for {group mux} $group_muxes {
  buffer_mux $mux mux_$group
}
estimate_parasitics -placement

proc group_means {muxes} {
  set means {}
  foreach group {0 1 2 3} {
    dict set means $group [mean [arrivals [group_flops [dict get $muxes $group]] core_clk ss]]
  }
  puts [format "group means %.1f %.1f %.1f %.1f ps at SS" {*}[dict values $means]]
  return $means
}

set means [group_means $group_muxes]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set balance_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {group latency} $means {
    if {$latest - $latency > 12.0} {
      buffer_mux [dict get $group_muxes $group] balance_$group
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr balance_buffers $added
  estimate_parasitics -placement
  set means [group_means $group_muxes]
}

# gated branches
# The tree builder balances the branches behind clock gates only coarsely,
# and those of the BIST clock gates come out up to 60 ps early. Each gate
# whose flops are early by more than 12 ps against the mean of the core clock
# gets a buffer behind it, one a round.
proc buffer_after {inst name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[[$inst findITerm GCLK] getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_$name -net_name clknet_$name
}

set core_mean [mean [dict values $means]]
set gates {}
foreach inst $clock_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach gate $gates {
    set flops [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $flops] && $core_mean - [mean [arrivals $flops core_clk ss]] > 12.0} {
      buffer_after $gate gate_$added
      incr added
    }
  }
  puts "gated branches round $round: $added delayed"
  if {$added == 0} {
    break
  }
  incr balance_buffers $added
  estimate_parasitics -placement
}
step_done "group balance"

# macro clocks
# Each macro gets a buffer of its own beside its clock pin, fed from the
# ungated tree net that brings it nearest to 60 ps ahead of its bank's
# pipeline flops at SS. The new stage counts 25 ps and 0.45 ps for each um of
# wire from the net's driver, as measured on this tree, and a quarter ps for
# each um is added to the cost, so that a near net wins over a far one.
# The macro inputs need 50 ps of hold, and a lead of about 30 ps at FF
# leaves most of them without hold buffers. The read data gets that much
# more time into UPDATE.
set macro_lead 60.0
foreach macro $macros {
  regexp {g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank
  set mux [dict get $group_muxes [expr {$bank < 4 ? 1 : 2}]]
  set target [expr {[mean [arrivals [bank_flops $group_muxes $bank] core_clk ss]] - $macro_lead}]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y

  set best ""
  set pending [list [[$mux findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL" || [string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      lappend pending [$output getNet]
      lassign [$output getAvgXY] - x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set arrival [lindex [clock_arrival [sta_pin $output] core_clk ss] 1]
      set cost [expr {abs($arrival + 25.0 + 0.45 * $distance - $target) + 0.25 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $output $distance]
      }
    }
  }
  lassign $best cost output distance
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$bank]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$bank]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [$output getNet]
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts [format "bank %d macro clock from %s, %.1f um away, target %.1f ps at SS" \
    $bank [[$output getInst] getName] $distance $target]
}
estimate_parasitics -placement
step_done "macro clocks"

# leaf trim
# The early tail of the core clock comes from short and gated branches, and
# it alone took the skew past 80 ps on the first trial. Flops clocked more
# than 15 ps before the mean at SS get one more buffer, shared by the early
# loads of each leaf net and placed at their centre, and a second round
# catches those still early.
set core_flops {}
foreach group {0 1 2 3} {
  lappend core_flops {*}[group_flops [dict get $group_muxes $group]]
}
set trim_buffers 0
for {set round 0} {$round < 2} {incr round} {
  set times [arrivals $core_flops core_clk ss]
  set core_mean [mean $times]
  puts [format "leaf trim round %d: mean %.1f ps, skew %.1f ps at SS" $round $core_mean [spread $times]]
  set early {}
  foreach iterm $core_flops time $times {
    if {$core_mean - $time > 15.0} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  dict for {net_name loads} $early {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lappend pins [sta_pin $iterm]
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clkbuf_trim_$trim_buffers -net_name clknet_trim_$trim_buffers
    incr trim_buffers
  }
  estimate_parasitics -placement
}
set times [arrivals $core_flops core_clk ss]
puts [format "leaf trim: %d buffers, mean %.1f ps, skew %.1f ps at SS" $trim_buffers [mean $times] [spread $times]]
incr balance_buffers $trim_buffers
step_done "leaf trim"

# leaf slew
# A leaf whose clock pins still see more than 50 ps at SS here (about 60 at
# TT once routed, by route-2's figures) gives its slow loads a buffer of
# their own at their centre.
set slow_leaves {}
foreach iterm [concat $core_flops [group_flops [dict get $group_muxes ring]]] {
  if {[get_property [sta_pin $iterm] slew_max] > 50.0} {
    dict lappend slow_leaves [[$iterm getNet] getName] $iterm
  }
}
set slew_buffers 0
dict for {net_name loads} $slow_leaves {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lappend pins [sta_pin $iterm]
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name clkbuf_slew_$slew_buffers -net_name clknet_slew_$slew_buffers
  incr slew_buffers
}
estimate_parasitics -placement
puts "leaf slew: $slew_buffers buffers for [llength [concat {*}[dict values $slow_leaves]]] pins over 50 ps at SS"
incr balance_buffers $slew_buffers
step_done "leaf slew"

# scan re-stitch
# The placement stitch orders each chain by location, before the trees
# exist, so about three of four hops ran between flops on different leaf
# nets (6,964 of 9,593 on pass-3), and each such hop paid the skew between
# two leaves in hold buffers on its SI pin. Each chain is stitched again,
# leaf by leaf, with the same flops, the same first and last flop and so the
# same port hops and group. The chain file of this stage is the one that
# every later consumer reads; the placement's file stays as it was written.
# The new QN loads move functional setup, which the repair below mends.
source [file join $flow_dir scan.tcl]
source [file join $flow_dir scan_reorder.tcl]
set restitched [scan_restitch]
scan_write_restitched $restitched $build_dir/5_scan_chains.txt
estimate_parasitics -placement
step_done "scan re-stitch"

# Repair keeps its hands off the clock muxes, the clock gates and the delay
# line. The tree cells are locked once legal, so that the repair buffers
# placed later cannot push them around and undo the balance.
foreach inst [concat $clock_cells $delay_cells] {
  $inst setDoNotTouch 1
}
detailed_placement
set locked_cells $clock_cells
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    lappend locked_cells $inst
  }
}
foreach inst $locked_cells {
  $inst setPlacementStatus LOCKED
}
step_done "legalization"

read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ring flops shift with group 1, behind the ring mux's own delay cells,
# which are trimmed in the RTL to match. The offset is taken before repair,
# because later in the same session the scan_clk arrivals at the flops read
# about 2 ns late, which we have not traced.
set test_offsets {}
foreach group {1 ring} {
  lappend test_offsets [mean [arrivals [group_flops [dict get $group_muxes $group]] scan_clk ss]]
}

# derates as at sign-off
# The macro has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  return [format "WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
}
set slack_before {}
foreach corner {ss ff} {
  foreach check {max min} {
    dict set slack_before $corner,$check [corner_slack $corner $check]
  }
}
step_done "constraints"

# timing repair
repair_timing -setup -skip_last_gasp -max_utilization 70
step_done "setup repair"

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
# The hold cells are barred with the other *xp* cells, but they give more
# delay for their area than any buffer.
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_utilization 70
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_buffers
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
step_done "hold repair"

detailed_placement
check_placement -verbose
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
step_done "legalization"

write_db $build_dir/5_cts.odb

# clock report
set report_file $build_dir/reports/5_cts_clock.rpt
set report [open $report_file w]
puts $report "Clock trees after repair, placement parasitics"
puts $report ""
puts $report [format "%-6s %-6s %6s  %-27s  %-27s" "" "" sinks "SS late: mean, skew (ps)" "FF early: mean, skew (ps)"]
foreach group {0 1 2 3 ring} {
  set mux [dict get $group_muxes $group]
  set clock [expr {$group eq "ring" ? "ring_clk" : "core_clk"}]
  set flops [group_flops $mux]
  set slow [arrivals $flops $clock ss]
  set fast [arrivals $flops $clock ff]
  lappend all_slow($clock) {*}$slow
  lappend all_fast($clock) {*}$fast
  set row [expr {$group eq "ring" ? "ring" : "group $group"}]
  puts $report [format "%-13s %6d  %8.1f %8.1f            %8.1f %8.1f" $row [llength $flops] \
    [mean $slow] [spread $slow] [mean $fast] [spread $fast]]
}
foreach clock {core_clk ring_clk} {
  puts $report [format "%-13s %6d  %8.1f %8.1f            %8.1f %8.1f" $clock [llength $all_slow($clock)] \
    [mean $all_slow($clock)] [spread $all_slow($clock)] [mean $all_fast($clock)] [spread $all_fast($clock)]]
}
puts $report "Insertion delay counts from the clock pin. Skew is the spread of arrivals at the flops."
puts $report ""
puts $report "Macro clock pins against the pipeline flops of their bank (lead = flops - macro)"
foreach macro $macros {
  regexp {g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank
  set flops [bank_flops $group_muxes $bank]
  set pin [sta_pin [$macro findITerm clk]]
  lassign [clock_arrival $pin core_clk ss] - macro_slow
  lassign [clock_arrival $pin core_clk ff] macro_fast
  puts $report [format "bank %d  SS %6.1f lead %5.1f   FF %6.1f lead %5.1f" $bank \
    $macro_slow [expr {[mean [arrivals $flops core_clk ss]] - $macro_slow}] \
    $macro_fast [expr {[mean [arrivals $flops core_clk ff]] - $macro_fast}]]
}
puts $report ""

puts $report [format "test mode at SS: group 1 flops %.1f ps, ring flops %.1f ps, ring later by %.1f ps" \
  {*}$test_offsets [expr {[lindex $test_offsets 1] - [lindex $test_offsets 0]}]]
puts $report ""

set tree_cells 0
set tree_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    incr tree_cells
    set tree_area [expr {$tree_area + $area}]
  }
}
puts $report [format "tree cells %d (%d for group balance), %.1f um2, %.1f%% of cell area" \
  $tree_cells $balance_buffers $tree_area [expr {100.0 * $tree_area / $cell_area}]]
puts $report $::scan_restitch_summary
puts $report [format "hold repair added %d cells, %.1f um2, %.2f%% of cell area (limit 8%%)" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report ""
puts $report "Slack before and after repair"
foreach corner {ss ff} {
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    puts $report [format "%s %-5s before %-32s after %s" $corner $name \
      [dict get $slack_before $corner,$check] [corner_slack $corner $check]]
  }
}
close $report
foreach corner {ss ff} {
  tee -file $report_file -append -quiet [list report_clock_skew -scenes $corner]
}
puts [read [open $report_file]]

set timing_stage 5_cts
source [file join $flow_dir report_timing.tcl]
step_done "reports"

set runtime [open $build_dir/reports/cts_runtime.txt w]
foreach entry $step_times {
  puts $runtime [format "%-28s %6d s" {*}$entry]
}
puts $runtime [format "%-28s %6d s" total [expr {[clock seconds] - $run_start}]]
close $runtime
puts "clock trees done in [expr {[clock seconds] - $run_start}] s"
