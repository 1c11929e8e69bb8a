# Placement stage of fre, with scan insertion
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

set run_start [clock seconds]
set step_start $run_start
set step_times {}
proc step_done {name} {
  global step_start step_times
  set now [clock seconds]
  lappend step_times [list $name [expr {$now - $step_start}]]
  set step_start $now
}

read_database $build_dir/3_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply pins
# CI runs this stage as its flow check, so every check below stops the run.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  puts [join [lrange $unconnected 0 19] "\n"]
  error "[llength $unconnected] supply pins are not on a supply net"
}

# macros
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend placed $inst
  }
}
set illegal {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend illegal "$name is not fixed ([$macro getPlacementStatus])"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    lappend illegal "$name is turned ([$macro getOrient])"
  }
  foreach other [concat $macros $placed] {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} {
  puts [join $illegal "\n"]
  error "[llength $illegal] macro placement faults"
}
puts "checks: supplies connected, [llength $macros] macros legal"

# scan flops
# The swap replaces every flop instance under its own name, so the SDC is
# read after it and binds to the scan flops.
scan_swap_flops
global_connect
step_done "scan flop swap"

# constraints
set sdc_file [file join $flow_dir sdc fre_flow.sdc]
if {[info exists ::env(FRE_SDC)]} {
  set sdc_file $::env(FRE_SDC)
}
set sdc_failed [catch {tee -variable sdc_log -quiet [list read_sdc $sdc_file]} sdc_error]
puts -nonewline $sdc_log
if {$sdc_failed} {
  error "reading $sdc_file: $sdc_error"
}
set unmatched [regexp -all -line {not found|is not a valid (start|end)point} $sdc_log]
if {$unmatched} {
  error "$unmatched names in $sdc_file match nothing"
}

# Every category of check_setup stops the run except multiple clocks, which
# the clock muxes give every flop while test_mode is free. Before stitching,
# SI pins have no driver and are left out.
proc setup_faults {stitched} {
  tee -variable text -quiet {check_setup -verbose}
  set faults {}
  set category ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)$} $line -> category]} {
      puts $line
      continue
    }
    set item [string trim $line]
    if {$category eq "" || $item eq "" || [string match "*multiple clocks*" $category]} {
      continue
    }
    if {!$stitched && [string match "*unconstrained*" $category] && [string match */SI $item]} {
      continue
    }
    lappend faults "$category $item"
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 49] "\n"]
  }
  return [llength $faults]
}
set faults [setup_faults 0]
if {$faults} {
  error "check_setup: $faults unconstrained or unclocked items"
}
puts "checks: constraints match, no unconstrained endpoint"
step_done "checks"

# global placement
# The core is sized at 53% with the macros, which leaves the standard cells
# about 38% of the free rows. A target density of 0.6 keeps each unit
# compact rather than spread over the whole die.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.60
step_done "global placement"

# scan groups and chains
scan_balance_groups
set chains [scan_stitch_chains]
scan_write_chains $chains $build_dir/scan_chains.txt
global_connect
set faults [setup_faults 1]
if {$faults} {
  error "check_setup after stitching: $faults unconstrained or unclocked items"
}
step_done "scan chains"

# electrical repair
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
step_done "repair_design"

# scan_en tree (flow/scan.tcl); repair_design then sizes its top levels
lassign [scan_tree_build scan_en BUFx4f_ASAP7_75t_R {40 12 8}] removed added
if {$added == 0} {
  error "scan tree: no buffer put in on scan_en"
}
global_connect
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
step_done "scan_en tree"

# setup repair at SS, with the sign-off derates
# The macro has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
repair_timing -setup -max_utilization 70
step_done "repair_timing"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
step_done "detailed placement"

write_db $build_dir/4_place.odb

# reports
set timing_stage 4_place
source [file join $flow_dir report_timing.tcl]
step_done "timing report"

# pictures
# Global routing here only feeds the congestion map, since the database was
# written above. The heat map is drawn only after one picture has been
# saved and its values dumped.
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -verbose
set ::env(QT_QPA_PLATFORM) offscreen
gui::set_heatmap Routing rebuild
set hide_supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.2 {*}$hide_supplies $build_dir/reports/place.png
gui::dump_heatmap Routing $build_dir/reports/place_congestion.csv
save_image -resolution 0.2 {*}$hide_supplies \
  -display_option [list "Heat Maps/Routing Congestion" true] $build_dir/reports/place_congestion.png
step_done "pictures"

set runtime [open $build_dir/reports/place_runtime.txt w]
foreach entry $step_times {
  puts $runtime [format "%-28s %6d s" {*}$entry]
}
puts $runtime [format "%-28s %6d s" total [expr {[clock seconds] - $run_start}]]
close $runtime
puts "placement done in [expr {[clock seconds] - $run_start}] s"
