# Slew guard on the routed ECO database: threshold swaps only
#
# The ECO's threshold swap (eco_leakage.tcl) holds setup at SS but not the
# slew limit, and on the first release 1.1 build (run signoff-6) it left two
# pins over Liberty's 320 ps at SS: a HB1xp67 hold buffer in RVT drove an
# OA21x2 input at 327 ps. This stage runs on the routed database with the
# extracted parasitics of the ECO route, and moves the driver of every net
# with a pin above the target slew at SS to the next faster flavour of the
# same cell (RVT to LVT, LVT to SLVT). ASAP7's flavours share one footprint
# and pin shapes, so no wire changes and the SPEF stays valid.
#
# It then guards setup the same way. The ECO passes and the threshold swap
# judge setup on the route stage's extraction, and the ECO route moves wires,
# so a path can come out a few ps under zero at SS. While setup at SS is
# under the target, the combinational cells and data buffers on the paths
# under it go to the next faster flavour, a round at a time. Flops, clock
# gates, the clock trees and the macros keep their flavour.
#
# It stops with an error if a slew violator remains, or if setup at SS or
# hold at FF is below zero at the end, and writes 6_eco_slew.odb and
# reports/6_eco_slew.rpt.
#
# Last, it renames every net that bears a cell's name, since a Verilog module
# has one namespace for both: the placement stage's scan_en tree names each
# net after the buffer that drives it, and a netlist with both names fails
# to read. The wires stay; the stage extracts the renamed database again
# into 6_eco_slew.spef, which the views and the own checks read.

set ::env(CORNERS) "ss ff"
source [file join [file dirname [info script]] common.tcl]

set run_start [clock seconds]
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

read_database $build_dir/6_eco.odb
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
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_eco.spef
}

# Liberty's limit is 320 ps; the guard works to 95% of it, to leave room
# for the difference between the flow's extraction and sign-off's.
set limit 320
set target 304

proc scene_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

# pins over a slew, from the timer's own check
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    set next [dict get {R L L SL} $vt]
    set master [[ord::get_db] findMaster ${stem}$next]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

set setup_before [scene_slack ss max]
set hold_before [scene_slack ff min]
set before [slew_violators $limit]
set near_before [slew_violators $target]
puts "eco slew: [llength $before] pins over $limit ps, [llength $near_before] over $target ps at SS"

set swaps {}
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violators $target]
  if {![llength $pins]} {
    break
  }
  set changed 0
  set done {}
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[$inst isDoNotTouch] || [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]
        || [dict exists $done [$inst getName]]} {
      continue
    }
    dict set done [$inst getName] 1
    set old [[$inst getMaster] getName]
    set master [faster_master $old]
    if {$master eq ""} {
      continue
    }
    $inst swapMaster $master
    lappend swaps [list [$inst getName] $old [$master getName] $pin_name]
    incr changed
  }
  if {!$changed} {
    break
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_eco.spef
  }
}

# setup guard
set setup_target 3.0
if {[info exists ::env(ECO_SETUP_TARGET)]} {
  set setup_target $::env(ECO_SETUP_TARGET)
}
set setup_mid [scene_slack ss max]
set setup_swaps {}
for {set round 0} {$round < 6} {incr round} {
  if {[scene_slack ss max] >= $setup_target} {
    break
  }
  set changed 0
  set done {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $setup_target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      set old [[$inst getMaster] getName]
      if {[dict exists $done $name] || [$inst isDoNotTouch]
          || [regexp {^(clkbuf|clkload|delaybuf)} $name]
          || [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $old]} {
        continue
      }
      dict set done $name 1
      set master [faster_master $old]
      if {$master eq ""} {
        continue
      }
      $inst swapMaster $master
      lappend setup_swaps [list $name $old [$master getName] [get_full_name [get_property $path endpoint]]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_eco.spef
  }
  puts [format "eco slew: setup round %d, %d cells faster, setup %.1f ps at SS" \
    $round $changed [scene_slack ss max]]
}

set after [slew_violators $limit]
set near_after [slew_violators $target]
set_max_transition $limit [current_design]
set setup_after [scene_slack ss max]
set hold_after [scene_slack ff min]

set report [open $build_dir/reports/6_eco_slew.rpt w]
puts $report "Slew guard on the routed ECO database, flow constraints, SS and FF, extracted parasitics, 5% derates"
puts $report ""
puts $report [format "%-36s %10s %10s" "" before after]
puts $report [format "%-36s %10d %10d" "pins over $limit ps at SS" [llength $before] [llength $after]]
puts $report [format "%-36s %10d %10d" "pins over $target ps at SS" [llength $near_before] [llength $near_after]]
puts $report [format "%-36s %10.1f %10.1f" "setup WNS at SS (ps)" $setup_before $setup_after]
puts $report [format "%-36s %10.1f %10.1f" "hold WNS at FF (ps)" $hold_before $hold_after]
puts $report ""
puts $report "[llength $swaps] cells moved to a faster flavour for slew"
foreach swap $swaps {
  lassign $swap name old new pin_name
  puts $report "  $name: $old to $new (pin $pin_name)"
}
puts $report [format "setup guard: target %.1f ps at SS, %.1f ps after the slew swaps, %d cells moved to a faster flavour" \
  $setup_target $setup_mid [llength $setup_swaps]]
foreach swap $setup_swaps {
  lassign $swap name old new endpoint
  puts $report "  $name: $old to $new (path to $endpoint)"
}
puts $report [format "total %d s" [expr {[clock seconds] - $run_start}]]
close $report
puts [read [open $build_dir/reports/6_eco_slew.rpt]]

if {[llength $after]} {
  error "eco slew: [llength $after] pins still over $limit ps at SS: [join $after {, }]"
}
if {$setup_after < 0 || $hold_after < 0} {
  error "eco slew: setup $setup_after ps at SS, hold $hold_after ps at FF after the swaps"
}

# net names
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  if {![$net rename $new_name]} {
    error "eco slew: net $name could not be renamed to $new_name"
  }
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "eco slew: net [$net getName] still bears a cell's name"
  }
}
set report [open $build_dir/reports/6_eco_slew.rpt a]
puts $report "$renamed nets renamed that bore a cell's name"
close $report
puts "eco slew: $renamed nets renamed that bore a cell's name"
write_db $build_dir/6_eco_slew.odb

# parasitics of the renamed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_slew.spef
