# Repair on the routed database with extracted parasitics, then an incremental route

# Hold is mended at FF in the same session that keeps setup at SS. The
# shift pass loads FF alone, because its group clocks are generated on the
# clock muxes and, with two corners in one session, their latency mixes the
# corners: release 1.0's pass saw hold misses of 650 to 860 ps there and put
# 54 delay cells on 18 SI pins that pass by 10 to 47 ps without them with FF
# alone, as sign-off times each corner (run shift-hold-1).
set eco_corners "ss ff"
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "shift"} {
  set eco_corners ff
}
set ::env(CORNERS) $eco_corners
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

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# passes
# The first pass repairs under the flow constraints. The tester drives the
# ports against scan_clk in capture and shift, where the flops clock later
# than in functional mode, so a pass with each of those constraints then
# mends hold alone, on the first pass's database.
set eco_pass func
if {[info exists ::env(ECO_PASS)]} {
  set eco_pass $::env(ECO_PASS)
}
if {$eco_pass eq "func"} {
  read_database $build_dir/6_route.odb
  set sdc_file [file join $flow_dir sdc fre_flow.sdc]
  set repair_report $build_dir/reports/6_eco_repair.rpt
} else {
  read_database $build_dir/6_eco_placed.odb
  set sdc_file [file join $flow_dir sdc fre_$eco_pass.sdc]
  set repair_report $build_dir/reports/6_eco_repair_$eco_pass.rpt
}
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[info exists ::env(FRE_SDC)]} {
  set sdc_file $::env(FRE_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# derates as at sign-off
# The macro has only a typical view, so it gets twice the cell derate.
proc sign_off_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}
sign_off_derates

# One rule set serves both corners.
if {[llength $eco_corners] > 1} {
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/6_route.spef
  }
} else {
  read_spef $build_dir/6_route.spef
}

# clock pins above a slew at SS, by net
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# flops below a clock net, through tree buffers and clock gates
proc leaf_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $cell]} {
      lappend flops $iterm
    } elseif {[regexp {^(BUF|ICG)} $cell]} {
      set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[leaf_flops [$output getNet]]
      }
    }
  }
  return $flops
}

# late rising arrival of a clock at its own pin, in ps
proc clock_arrival {pin clock} {
  tee -variable text -quiet [list report_arrival -scene ss $pin]
  set best ""
  foreach {- late} [regexp -all -inline "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text] {
    if {$best eq "" || $late < $best} {
      set best $late
    }
  }
  if {$best eq ""} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return $best
}

proc slow_clock_pins {limit} {
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[string match SDF* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[get_property [sta_pin $iterm] slew_max] > $limit} {
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  return $slow
}

proc slack_summary {} {
  set lines {}
  foreach corner $::eco_corners {
    set scene [expr {[llength $::eco_corners] > 1 ? [sta::find_scene $corner] : [sta::cmd_scene]}]
    foreach min_max {max min} {
      lappend lines [format "%s %-5s WNS %7.1f ps  TNS %9.1f ps" $corner \
        [expr {$min_max eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  lappend lines "slew and capacitance violators: [regexp -all -line {VIOLATED} $text]"
  set clock_pins 0
  foreach {net loads} [slow_clock_pins 60.0] {
    incr clock_pins [llength $loads]
  }
  lappend lines "clock pins over 60 ps at SS: $clock_pins"
  return [join $lines \n]
}
# gate arcs in test modes
# Every ICGx1 has its SE pin on test_mode or scan_en. Where the mode holds
# that port at 1, OpenSTA would disable the gate's only rising CLK to GCLK
# arc and leave the registers behind it untimed (run icg-arc-1), so the shift
# and capture constraints hold those gates' SE pins at 0. A gate arc still
# disabled by a constant stops the pass. The shift pass mends with delay
# cells, and only where hold is short of zero, so that no cell goes where
# sign-off passes. Those pins are SI pins, and D pins that shift times as
# well: in the first build of the mended crossbar the ring reset's core-side
# synchronizer took its D from ring_rst_n 1.9 ps short at FF. A delay cell
# on a D pin also slows that pin's functional path, which the SS timing of
# the leakage pass and sign-off show.
if {$eco_pass in {shift capture}} {
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  tee -variable disabled_text -quiet {report_disabled_edges}
  set gate_arcs [regexp -all -line {^\S+ CLK GCLK constant} $disabled_text]
  puts "$eco_pass timing: $gate_arcs clock gate arcs disabled by constants, of $gates gates"
  if {$gate_arcs > 0} {
    error "$eco_pass timing: $gate_arcs clock gate arcs disabled by constants"
  }
}
set summary_before [slack_summary]
puts $summary_before
step_done "timing before"

# The clock trees stay as built. The clock gates are let go for the func
# pass's repair_design and slow-net buffers and held again after them, as in
# the route stage, since a buffer cannot go before a held gate's enable.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]
      || [regexp {^u_clocking\.(g_group|g_shift|u_ring_mux|u_scan_delay|u_ring_delay)} [string map {\\ ""} $name]]} {
    $inst setDoNotTouch 1
  }
}
proc hold_clock_gates {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
global_route -start_incremental
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
set slow_pins 0
set slew_buffers 0
set dbu_eco [[ord::get_db_tech] getDbUnitsPerMicron]
set skew_note "core clock skew: not trimmed in this pass"
set retapped_nets {}
if {$eco_pass ne "func"} {
  hold_clock_gates
}
if {$eco_pass eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10

  # slow data nets
  # repair_design sees no wires here (EST-0027), so it misses nets that the
  # detailed route made long. On pass-3 an AO21x1 in the west band drove eight
  # loads 60 um away at 421 ps. Every data net with a pin above 90% of its
  # slew limit at SS on the extracted wires gets a BUFx4 at its driver.
  set slow_nets {}
  set_max_transition 288 [current_design]
  tee -variable slew_text -quiet {report_check_types -max_slew -violators}
  foreach line [split $slew_text \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [$db_net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver_inst [[sta::sta_to_db_pin $driver] getInst]
    if {[$driver_inst isDoNotTouch] || [regexp {^(clkbuf|clkload|delaybuf)} [$driver_inst getName]]} {
      continue
    }
    dict set slow_nets [$db_net getName] [list $db_net $driver_inst]
  }
  set data_buffers 0
  dict for {net_name entry} $slow_nets {
    lassign $entry db_net driver_inst
    set pins {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta_pin $iterm]
      }
    }
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {$x / double($dbu_eco)}] [expr {$y / double($dbu_eco)}]] \
      -buffer_name slewbuf_$data_buffers -net_name slewnet_$data_buffers
    puts "slow data net $net_name: [llength $pins] loads behind slewbuf_$data_buffers"
    incr data_buffers
  }
  puts "slow data nets: $data_buffers buffered"
  set_max_transition 320 [current_design]
  hold_clock_gates

  # slow clock edges
  # Leaf nets spread over a bank's BIST flops or the ring flops gave clock-pin
  # slews up to 78 ps at TT on the first routed trial, where 60 ps is allowed.
  # Those slews are set by the wire and lie about 6 ps below SS, so the loads
  # of each leaf net above 60 ps at SS move behind a buffer of their own,
  # placed at their centre.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slow_clocks [slow_clock_pins 60.0]
  set slew_buffers 0
  set slow_pins 0
  dict for {net_name loads} $slow_clocks {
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
    incr slow_pins $count
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clkbuf_slew_$slew_buffers -net_name clknet_slew_$slew_buffers
    # insert_buffer may add a number to the names it is given
    [[[[lindex $loads 0] getNet] getFirstOutput] getInst] setDoNotTouch 1
    incr slew_buffers
  }
  puts "clock slew: $slow_pins pins over 60 ps at SS, $slew_buffers buffers"
  # core clock skew
  # The clock stage's leaf-slew buffers hang below a leaf net, so their
  # loads arrive one stage after the rest of the tree. On the clock-stage
  # database they are the latest 0.1% of the core flops, 35 to 40 ps behind
  # the bulk, and route-3 ended 3 ps over the 80 ps skew limit. The slew
  # buffers of this pass, above, are such buffers too: placed after the trim,
  # one of them left two flops of bank 6 about 40 ps behind the rest of shift
  # group 2 (signoff-9). Each such
  # buffer moves up the branch of its leaf driver, to the net that gives its
  # loads about the arrival of the driver's own loads. Loads still more than
  # 70 ps before the latest of the others (nominal SS delays, as the clock
  # check measures) then get a buffer of their own at their centre. The hold
  # repair below sees both.
  unset_timing_derate
  set core_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_clocking\.g_group\[\d\]\.u_group_mux\.u_mux$} [string map {\\ ""} [$inst getName]]]} {
      lappend core_flops {*}[leaf_flops [[$inst findITerm Y] getNet]]
    }
  }
  set core_set {}
  foreach iterm $core_flops {
    dict set core_set $iterm 1
  }
  set retaps {}
  set retapped_flops {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_slew_* [$inst getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
      continue
    }
    set leaf_net [[$inst findITerm A] getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set loads [leaf_flops [[$inst findITerm Y] getNet]]
    if {![string match BUF* [[$leaf_driver getMaster] getName]] || ![llength $loads]
        || ![dict exists $core_set [lindex $loads 0]]} {
      continue
    }
    # The buffers sit among their loads, often 50 to 80 um from the leaf
    # driver, so the tap is chosen up the driver's branch by the arrival it
    # would give, with 0.3 ps a um of wire to the buffer, against the leaf
    # driver's own output.
    set input_time [clock_arrival [sta_pin [$inst findITerm A]] core_clk]
    set buffer_delay [expr {[clock_arrival [sta_pin [$inst findITerm Y]] core_clk] - $input_time}]
    set target [clock_arrival [sta_pin [$leaf_driver findITerm Y]] core_clk]
    lassign [$inst getLocation] x y
    set best [list [expr {abs($input_time + $buffer_delay - $target)}] $leaf_net]
    set driver $leaf_driver
    while {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        break
      }
      lassign [[$source getInst] getLocation] source_x source_y
      set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu_eco)}]
      set predicted [expr {[clock_arrival [sta_pin $source] core_clk] + 0.3 * $distance + $buffer_delay}]
      if {abs($predicted - $target) < [lindex $best 0]} {
        set best [list [expr {abs($predicted - $target)}] $net]
      }
      set driver [$source getInst]
    }
    if {[lindex $best 1] eq $leaf_net} {
      continue
    }
    lappend retaps [list $inst $leaf_net [lindex $best 1]]
    foreach iterm $loads {
      dict set retapped_flops $iterm 1
    }
  }
  set core_times [lmap iterm $core_flops {clock_arrival [sta_pin $iterm] core_clk}]
  set skew_before [expr {[tcl::mathfunc::max {*}$core_times] - [tcl::mathfunc::min {*}$core_times]}]
  set others {}
  foreach iterm $core_flops time $core_times {
    if {![dict exists $retapped_flops $iterm]} {
      lappend others $time
    }
  }
  set latest [tcl::mathfunc::max {*}$others]
  set skew_others [expr {$latest - [tcl::mathfunc::min {*}$others]}]
  set early {}
  foreach iterm $core_flops time $core_times {
    if {![dict exists $retapped_flops $iterm] && $latest - $time > 70.0} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  set trim_buffers 0
  set trim_pins 0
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
    incr trim_pins $count
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu_eco}] [expr {$sum_y / $count / $dbu_eco}]] \
      -buffer_name clkbuf_skew_$trim_buffers -net_name clknet_skew_$trim_buffers
    [[[[lindex $loads 0] getNet] getFirstOutput] getInst] setDoNotTouch 1
    incr trim_buffers
  }
  foreach entry $retaps {
    lassign $entry inst leaf_net parent_net
    set input [$inst findITerm A]
    set marks [lmap object [list $inst $leaf_net $parent_net] {$object isDoNotTouch}]
    foreach object [list $inst $leaf_net $parent_net] {
      $object setDoNotTouch 0
    }
    $input disconnect
    $input connect $parent_net
    foreach object [list $inst $leaf_net $parent_net] mark $marks {
      $object setDoNotTouch $mark
    }
    lappend retapped_nets $leaf_net $parent_net
  }
  set skew_note [format "core clock skew: %.1f ps at SS, %.1f ps without the %d flops behind %d retapped slew buffers;\
    %d flops over 70 ps early, %d buffers" $skew_before $skew_others [dict size $retapped_flops] [llength $retaps] \
    $trim_pins $trim_buffers]
  puts $skew_note
  sign_off_derates

  repair_timing -setup -skip_last_gasp -max_utilization 75
}
# A few ps of hold margin cover the block's use in a flat top-level
# analysis and the wires that the incremental route changes.
set hold_margin 8
if {$eco_pass eq "shift"} {
  set hold_margin 0
}
if {$eco_pass ne "shift" && [catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 75} message]} {
  puts "hold repair stopped: $message"
}

# endpoints left
# repair_timing can stop on a driver it cannot buffer (RSZ-3009 in shift
# mode on pass-3) or leave a few endpoints (RSZ-0064). Each endpoint still
# under the margin gets a delay cell at its own pin, for up to three rounds.
set delay_cells 0
set delay_failures 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend short $pin
  }
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
                  -location [list [expr {$x / double($dbu_eco)}] [expr {$y / double($dbu_eco)}]] \
                  -buffer_name holdfix_$delay_cells -net_name holdnet_$delay_cells} message]} {
      puts "no delay cell at [get_full_name $pin]: $message"
      incr delay_failures
    } else {
      incr delay_cells
    }
  }
  puts "hold round $round: [llength $short] endpoints under $hold_margin ps get a delay cell"
}
puts "delay cells at endpoints: $delay_cells, $delay_failures failed"
step_done "repair"

# Only new and resized cells move: the others are locked while the placer
# legalizes, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell one site from its neighbours leaves their pin access as routed.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new, resized or moved cell lose their wires and are
# routed again.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $retapped_nets {
  dict set touched [$net getName] $net
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set removed 0
dict for {name -} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed, $rerouted nets rerouted"
global_route -end_incremental
step_done "placement and global route"

write_db $build_dir/6_eco_placed.odb
step_done "write database"

# The detailed route runs in a session of its own (flow/eco_route.tcl),
# because a second detailed_route in one session routes every net again.
set report [open $repair_report w]
puts $report "ECO pass $eco_pass ([file tail $sdc_file]) on the routed database, extracted parasitics, 5% derates"
puts $report ""
puts $report "before"
puts $report $summary_before
puts $report ""
puts $report "$added cells added, $changed resized or moved, $removed removed, $rerouted nets to route again"
puts $report "clock slew: $slow_pins pins over 60 ps at SS, $slew_buffers buffers"
puts $report $skew_note
puts $report "delay cells at endpoints under the $hold_margin ps hold margin: $delay_cells, $delay_failures failed"
puts $report ""
foreach entry $step_times {
  puts $report [format "%-28s %6d s" {*}$entry]
}
puts $report [format "%-28s %6d s" total [expr {[clock seconds] - $run_start}]]
close $report
puts [read [open $repair_report]]
