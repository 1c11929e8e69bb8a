# Threshold mix, hold buffers, utilization and outline of the routed block

set build_dir build/fre
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
set odb_file $build_dir/6_final.odb

set slvt_limit 25.0
set hold_limit 8.0
# release 1.1 target, from 7.39% in release 1.0
set hold_target 4.0
set utilization_target 53.0
set utilization_band 1.0

proc fail {message} {
  puts "check_cells: FAIL ($message)"
  exit 1
}

if {[catch {
  if {![file exists $odb_file]} {
    fail "$odb_file is missing"
  }
  if {[catch {read_db $odb_file} message]} {
    fail "reading $odb_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$odb_file holds no block"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # cell classes
  # Fillers and decaps (CORE SPACER), taps (CORE WELLTAP) and end caps are
  # physical cells. Every other cell of a row counts as a standard cell, tie
  # cells, tree buffers and the delay line included. repair_timing -hold names
  # its buffers hold<n>, and the ECO stage names the delay cells that it puts
  # on endpoints holdfix_<n>; nothing else in the flow uses those names.
  set cells 0
  set cell_area 0.0
  set slvt_cells 0
  set slvt_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set hold_masters {}
  set tap_cells 0
  set tap_area 0.0
  set fill_cells 0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      incr tap_cells
      set tap_area [expr {$tap_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      incr fill_cells
    } elseif {[string match CORE* $type]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
      }
      if {[regexp {^(hold\d+|holdfix_\d+)$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
      }
    } else {
      fail "[$inst getName] has master [$master getName] of class $type"
    }
  }
  if {$cells == 0 || $macros == 0} {
    fail "$cells standard cells and $macros macros in $odb_file"
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0.0} {
    fail "no core area in $odb_file"
  }

  set slvt_share [expr {100.0 * $slvt_cells / $cells}]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set aspect [expr {$die_width / $die_height}]

  # results
  set rows {}
  set failures 0
  proc row {name measured target ok} {
    global rows failures
    if {!$ok} {
      incr failures
    }
    lappend rows [format "%-34s %12s  %-16s %s" $name $measured $target [expr {$ok ? "PASS" : "FAIL"}]]
  }
  row "SLVT share of standard cells" [format "%.2f%%" $slvt_share] "<= $slvt_limit%" \
    [expr {$slvt_share <= $slvt_limit}]
  row "hold buffers, share of cell area" [format "%.2f%%" $hold_share] "< $hold_limit%" \
    [expr {$hold_share < $hold_limit}]
  row "hold buffers, release 1.1 target" [format "%.2f%%" $hold_share] "<= $hold_target%" \
    [expr {$hold_share <= $hold_target}]
  row "utilization of the core" [format "%.1f%%" $utilization] "$utilization_target +- $utilization_band" \
    [expr {abs($utilization - $utilization_target) <= $utilization_band}]
  row "die aspect, wide to tall" [format "%.4f" $aspect] "1.39 to 1.41" \
    [expr {$aspect >= 1.39 && $aspect <= 1.41}]
  row "die outline" [format "%.3f x %.3f" $die_width $die_height] "231.768 x 165.510" \
    [expr {abs($die_width - 231.768) < 0.001 && abs($die_height - 165.510) < 0.001}]

  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  file mkdir $report_dir
  set report_file $report_dir/check_cells.rpt
  set report [open $report_file w]
  puts $report "Cell mix and outline of $odb_file"
  puts $report ""
  puts $report [format "%-34s %12s  %-16s %s" "" measured target result]
  foreach line $rows {
    puts $report $line
  }
  puts $report ""
  puts $report [format "standard cells   %7d, %9.1f um2 (without fillers, decaps, taps and macros)" $cells $cell_area]
  puts $report [format "SLVT cells       %7d, %9.1f um2 (%.2f%% of the area)" $slvt_cells $slvt_area \
    [expr {100.0 * $slvt_area / $cell_area}]]
  puts $report [format "hold buffers     %7d, %9.1f um2 (named hold<n> or holdfix_<n>: %s)" $hold_cells $hold_area \
    [join [lmap {name count} $hold_masters {format "%d %s" $count $name}] ", "]]
  puts $report [format "taps             %7d, %9.1f um2 (in the utilization, not in the cell area)" $tap_cells $tap_area]
  puts $report [format "macros           %7d, %9.1f um2" $macros $macro_area]
  puts $report [format "fillers, decaps  %7d" $fill_cells]
  puts $report [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] $core_area]
  puts $report [format "die  %.3f x %.3f um" $die_width $die_height]
  puts $report ""
  puts $report "Utilization is standard cells, taps and macros over the core area."
  puts $report ""
  puts $report "check_cells: $verdict"
  close $report

  set handle [open $report_file]
  puts -nonewline [read $handle]
  close $handle
  if {$failures} {
    exit 1
  }
} message]} {
  fail $message
}
