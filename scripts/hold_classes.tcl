# Hold repair buffers of fre, by the endpoints they protect

set build_dir build/fre
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set place_db $build_dir/4_place.odb
if {[info exists ::env(PLACE_DB)]} {
  set place_db $::env(PLACE_DB)
}
set hold_db $build_dir/6_final.odb
if {[info exists ::env(HOLD_DB)]} {
  set hold_db $::env(HOLD_DB)
}
# The ECO stage's SPEF is taken when there is one. An empty HOLD_SPEF times
# the database on placement parasitics.
set spef_file $build_dir/6_route.spef
if {[file exists $build_dir/6_eco.spef]} {
  set spef_file $build_dir/6_eco.spef
}
# The slew stage extracts its renamed database again.
if {[file exists $build_dir/6_eco_slew.spef]} {
  set spef_file $build_dir/6_eco_slew.spef
}
if {[info exists ::env(HOLD_SPEF)]} {
  set spef_file $::env(HOLD_SPEF)
}
set report_file $build_dir/reports/hold_classes.rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}

proc fail {message} {
  puts "hold_classes: FAIL ($message)"
  exit 1
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc cell_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# A terminal is a port when its handle is of the block terminal type.
proc is_port {term} {
  return [string match *_p_odb__dbBTerm $term]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc term_name {term} {
  if {[is_port $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# pin name as the timer prints it, without the escapes of the database
proc plain_name {term} {
  return [string map {\\ ""} [term_name $term]]
}

# Cells of the clock network, as the clock stage finds them. A walk from a
# hold buffer stops at their inputs.
proc is_clock_cell {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(clkbuf|clkload|delaybuf)} $name] ||
                ([regexp {^u_clocking\.(g_group|g_shift|u_ring_mux)} $name] && ![string match SDF* $master]) ||
                [regexp {^u_clocking\.u_(scan|ring)_delay\.} $name] ||
                [string match ICG* $master]}]
}

proc endpoint_class {term} {
  if {[is_port $term]} {
    return "output port"
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
    return "scan-in hop"
  }
  if {[regexp {^SDF} [$master getName]] && $pin eq "SE"} {
    return "scan enable"
  }
  if {[is_flop $master] && $pin eq "D"} {
    return "functional D"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate $pin"
  }
  if {[is_clock_cell $inst]} {
    return "clock mux or delay line"
  }
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "" stem
  return "other: $stem/$pin"
}

# Launch point of a scan hop, back from the SI pin through buffers and
# inverters to a flop output or an input port
proc launch_point {term} {
  set driver [net_driver [$term getNet]]
  for {set step 0} {$step < 100 && $driver ne "NULL"} {incr step} {
    if {[is_port $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs [input_iterms $inst]
    if {[is_flop $master] || ![is_buffer $master] || [llength $inputs] != 1 ||
        [[lindex $inputs 0] getNet] eq "NULL"} {
      return $driver
    }
    set driver [net_driver [[lindex $inputs 0] getNet]]
  }
  return NULL
}

# Launch and capture of a scan hop. The leaf of a flop is the net on its CLK
# pin, and the hop length runs from the launching QN pin to the SI pin, in x
# plus y.
proc scan_hop {term} {
  set launch [launch_point $term]
  if {$launch eq "NULL"} {
    return [list "launch not found" ""]
  }
  if {[is_port $launch]} {
    return [list "from a scan_in port" ""]
  }
  if {![is_flop [[$launch getInst] getMaster]]} {
    return [list "from [[[$launch getInst] getMaster] getName]" ""]
  }
  set launch_leaf [[[$launch getInst] findITerm CLK] getNet]
  set capture_leaf [[[$term getInst] findITerm CLK] getNet]
  lassign [$launch getAvgXY] - launch_x launch_y
  lassign [$term getAvgXY] - capture_x capture_y
  set length [um [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]]
  return [list [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "different leaves"}] $length]
}

# Endpoints below a cell's outputs, found through buffers, inverters and
# logic gates up to flops, macros, ports and the clock network. Each endpoint
# is kept once in the global endpoints, and a cell's result is a dict of the
# endpoint classes, the hop kinds of its SI pins and whether any endpoint
# lies behind a logic gate.
proc fanout_ends {inst} {
  global walked endpoints hops
  set name [$inst getName]
  if {[info exists walked($name)]} {
    return $walked($name)
  }
  set result [dict create classes {} kinds {} logic 0]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set terms [$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [is_flop $master] || [is_clock_cell $load] || [output_iterm $load] eq "NULL"} {
        lappend terms $iterm
        continue
      }
      set below [fanout_ends $load]
      dict set result classes [lsort -unique [concat [dict get $result classes] [dict get $below classes]]]
      dict set result kinds [lsort -unique [concat [dict get $result kinds] [dict get $below kinds]]]
      if {[dict get $below logic] || ![is_buffer $master]} {
        dict set result logic 1
      }
    }
    foreach term $terms {
      if {[is_port $term] && [$term getIoType] ne "OUTPUT"} {
        continue
      }
      set pin [plain_name $term]
      if {![dict exists $endpoints $pin]} {
        set class [endpoint_class $term]
        dict set endpoints $pin [list $term $class]
        if {$class eq "scan-in hop"} {
          dict set hops $pin [scan_hop $term]
        }
      }
      set class [lindex [dict get $endpoints $pin] 1]
      dict set result classes [lsort -unique [concat [dict get $result classes] [list $class]]]
      if {$class eq "scan-in hop"} {
        dict set result kinds [lsort -unique [concat [dict get $result kinds] [list [lindex [dict get $hops $pin] 0]]]]
      }
    }
  }
  set walked($name) $result
  return $result
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc negative {values} {
  set count 0
  foreach value $values {
    if {$value < 0.0} {
      incr count
    }
  }
  return $count
}

proc worst {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  return [format "%.1f" [tcl::mathfunc::min {*}$values]]
}

if {[catch {
  foreach file [list $place_db $hold_db] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  if {$spef_file ne "" && ![file exists $spef_file]} {
    fail "$spef_file is missing"
  }

  # instance names of the placed database
  set placed_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $placed_db $place_db} message]} {
    fail "reading $place_db: $message"
  }
  if {[$placed_db getChip] eq "NULL" || [[$placed_db getChip] getBlock] eq "NULL"} {
    fail "$place_db holds no block"
  }
  set placed {}
  foreach inst [[[$placed_db getChip] getBlock] getInsts] {
    dict set placed [$inst getName] 1
  }
  odb::dbDatabase_destroy $placed_db
  if {[dict size $placed] == 0} {
    fail "$place_db holds no instances"
  }

  # later database, with both corners of the repair
  set ::env(CORNERS) "ss ff"
  source [file join [file dirname [info script]] .. flow common.tcl]
  if {[catch {read_database $hold_db} message]} {
    fail "reading $hold_db: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$hold_db holds no block"
  }

  # new cells
  # repair_timing -hold names its buffers hold<n>. The tree builder and the
  # clock stage name theirs clkbuf*, clkload* and delaybuf*. Fillers, decaps
  # and taps are left out of the cell area, as in the cell check.
  set cell_count 0
  set total_area 0.0
  set hold_cells {}
  set hold_masters {}
  set tree_new 0
  set physical_new 0
  set other_new {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set physical [expr {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]}]
    if {![$master isBlock] && !$physical} {
      incr cell_count
      set total_area [expr {$total_area + [cell_area $master]}]
    }
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      continue
    }
    if {$physical} {
      incr physical_new
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
      incr tree_new
    } elseif {[regexp {^hold\d+$} $name]} {
      set inputs [input_iterms $inst]
      if {![regexp {^(HB|BUF)} [$master getName]] || [llength $inputs] != 1 || [output_iterm $inst] eq "NULL"} {
        fail "hold cell $name is a [$master getName], not a buffer"
      }
      dict set hold_cells $name $inst
      dict incr hold_masters [$master getName]
    } else {
      regsub {\d+$} $name "" stem
      dict lappend other_new "$stem<n> [$master getName]" $name
    }
  }
  if {$cell_count == 0} {
    fail "no standard cells in $hold_db"
  }
  if {[dict size $hold_cells] == 0} {
    fail "no hold buffers (hold<n>) in $hold_db that are not in $place_db"
  }

  # buffers by endpoint class
  set endpoints {}
  set hops {}
  set class_of {}
  set kinds_of {}
  set via_logic {}
  dict for {name inst} $hold_cells {
    set found [fanout_ends $inst]
    set classes [dict get $found classes]
    if {[llength $classes] == 0} {
      fail "hold buffer $name reaches no endpoint"
    }
    if {[llength $classes] > 1} {
      set classes [list "mixed: [join $classes { + }]"]
    }
    dict set class_of $name [lindex $classes 0]
    dict set kinds_of $name [dict get $found kinds]
    dict set via_logic $name [dict get $found logic]
  }
  set class_order {"scan-in hop" "functional D" "SRAM input" "output port"}
  set classes [lsort -unique [concat [dict values $class_of] [lmap entry [dict values $endpoints] {lindex $entry 1}]]]
  foreach class [concat [lsearch -all -inline -not $classes mixed:*] [lsearch -all -inline $classes mixed:*]] {
    if {$class ni $class_order} {
      lappend class_order $class
    }
  }
  foreach class $class_order {
    set class_buffers($class) 0
    set class_logic($class) 0
    set class_area($class) 0.0
    set class_pins($class) 0
  }
  dict for {name class} $class_of {
    incr class_buffers($class)
    incr class_logic($class) [dict get $via_logic $name]
    set class_area($class) [expr {$class_area($class) + [cell_area [[dict get $hold_cells $name] getMaster]]}]
  }
  foreach entry [dict values $endpoints] {
    incr class_pins([lindex $entry 1])
  }

  # scan-in hops, by the leaves of launch and capture
  set hop_kinds {"same leaf" "different leaves"}
  foreach entry [dict values $hops] {
    if {[lindex $entry 0] ni $hop_kinds} {
      lappend hop_kinds [lindex $entry 0]
    }
  }
  lappend hop_kinds "both"
  foreach kind $hop_kinds {
    set kind_hops($kind) 0
    set kind_lengths($kind) {}
    set kind_buffers($kind) 0
    set kind_area($kind) 0.0
  }
  # every hop of the design, for comparison
  set all_hops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict incr all_hops [lindex [scan_hop [$inst findITerm SI]] 0]
    }
  }
  dict for {pin entry} $hops {
    lassign $entry kind length
    incr kind_hops($kind)
    if {$length ne ""} {
      lappend kind_lengths($kind) $length
    }
  }
  # A buffer of the scan-in class whose hops are of both kinds counts under
  # both.
  dict for {name class} $class_of {
    if {$class ne "scan-in hop"} {
      continue
    }
    set kinds [dict get $kinds_of $name]
    set kind [expr {[llength $kinds] > 1 ? "both" : [lindex $kinds 0]}]
    incr kind_buffers($kind)
    set kind_area($kind) [expr {$kind_area($kind) + [cell_area [[dict get $hold_cells $name] getMaster]]}]
  }

  # every cell by kind, for the power breakdown
  # The ECO's delay cells (holdfix_<n>) are classed like the hold buffers,
  # by the endpoints below them.
  if {[info exists ::env(CLASS_FILE)] && $::env(CLASS_FILE) ne ""} {
    set handle [open $::env(CLASS_FILE) w]
    puts $handle "# Cells of $hold_db by kind, written by scripts/hold_classes.tcl"
    puts $handle "instance\tkind\tthreshold\tmaster"
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set master_name [$master getName]
      set name [$inst getName]
      set type [$master getType]
      if {[$master isBlock]} {
        set kind macro
      } elseif {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]
                || [regexp {^(FILLER|DECAP|TAP)} $master_name]} {
        set kind physical
      } elseif {[string match ICG* $master_name]} {
        set kind "clock gate"
      } elseif {[is_flop $master]} {
        set kind flop
      } elseif {[is_clock_cell $inst]} {
        set kind "clock tree"
      } elseif {[dict exists $class_of $name]} {
        set kind "hold buffer: [dict get $class_of $name]"
      } elseif {[regexp {^holdfix_\d+$} $name] && ![dict exists $placed $name]} {
        set classes [dict get [fanout_ends $inst] classes]
        if {[llength $classes] > 1} {
          set classes [list "mixed: [join $classes { + }]"]
        }
        set kind "delay cell: [lindex $classes 0]"
      } else {
        set kind logic
      }
      set threshold -
      regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> threshold
      puts $handle "[string map {\\ ""} $name]\t$kind\t$threshold\t$master_name"
    }
    close $handle
  }

  # timing with the buffers at SS and FF
  set ::clock_tree_built 1
  set sdc_file [file join $flow_dir sdc fre_flow.sdc]
  set sdc_name flow/sdc/fre_flow.sdc
  if {[info exists ::env(FRE_SDC)]} {
    set sdc_file $::env(FRE_SDC)
    set sdc_name $sdc_file
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$spef_file ne ""} {
    foreach corner {ss ff} {
      read_spef -corner $corner $spef_file
    }
    set parasitics "SPEF $spef_file"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

  # Worst hold path to every endpoint, one corner at a time. The paths come
  # as JSON, because only that form gives the arrival at each pin. The delay
  # of the hold buffers on a path runs from a buffer's input to the pin after
  # its output, and slack less that delay estimates the slack the endpoint
  # would have without them.
  set sta_pins {}
  dict for {pin entry} $endpoints {
    set term [lindex $entry 0]
    if {[is_port $term]} {
      lappend sta_pins [get_ports [$term getName]]
    } else {
      lappend sta_pins [get_pins [term_name $term]]
    }
  }
  set json_file [file rootname $report_file].paths.json
  file mkdir [file dirname $report_file]
  set slacks {}
  foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -to $sta_pins -format json \
      -group_path_count [llength $sta_pins] -endpoint_path_count 1 > $json_file
    set handle [open $json_file]
    set section ""
    set checks 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*"endpoint": "(.*)",$} $line -> endpoint]} {
        set hold_delay 0.0
        set hold_cell ""
        incr checks
      } elseif {[regexp {^\s*"(source_path|target_clock_path)": \[$} $line -> section]} {
      } elseif {$section eq "source_path" && [regexp {^\s*"instance": "(.*)",$} $line -> instance]} {
      } elseif {$section eq "source_path" && [regexp {^\s*"arrival": ([-+0-9.e]+),?$} $line -> arrival]} {
        if {$hold_cell ne "" && $instance ne $hold_cell} {
          set hold_delay [expr {$hold_delay + $arrival - $hold_start}]
          set hold_cell ""
        }
        if {$hold_cell eq "" && [dict exists $hold_cells $instance]} {
          set hold_cell $instance
          set hold_start $arrival
        }
      } elseif {[regexp {^\s*"slack": ([-+0-9.e]+)$} $line -> slack]} {
        if {$hold_cell ne ""} {
          fail "hold path to $endpoint at $corner ends in $hold_cell"
        }
        set slack [expr {$slack * 1e12}]
        if {![dict exists $slacks $corner,$endpoint] || $slack < [lindex [dict get $slacks $corner,$endpoint] 0]} {
          dict set slacks $corner,$endpoint [list $slack [expr {$hold_delay * 1e12}]]
        }
        set section ""
      }
    }
    close $handle
    if {$checks == 0} {
      fail "no hold paths to the [llength $sta_pins] endpoints at $corner"
    }
  }
  file delete $json_file

  # slack figures by class
  foreach class $class_order {
    foreach corner {ss ff} {
      set with($class,$corner) {}
      set without($class,$corner) {}
    }
  }
  set unconstrained {}
  dict for {pin entry} $endpoints {
    set class [lindex $entry 1]
    foreach corner {ss ff} {
      if {![dict exists $slacks $corner,$pin]} {
        dict lappend unconstrained $corner $pin
        continue
      }
      lassign [dict get $slacks $corner,$pin] slack delay
      lappend with($class,$corner) $slack
      lappend without($class,$corner) [expr {$slack - $delay}]
    }
  }
  # report
  set hold_total 0
  set hold_area 0.0
  foreach class $class_order {
    incr hold_total $class_buffers($class)
    set hold_area [expr {$hold_area + $class_area($class)}]
  }
  set lines {}
  lappend lines "Hold repair buffers of $hold_db by endpoint class"
  lappend lines "Generated by scripts/hold_classes.tcl against $place_db."
  lappend lines ""
  lappend lines "Cells in the later database that are not in the placed one"
  lappend lines [format "  %-28s %7d  (%s)" "hold buffers, hold<n>" [dict size $hold_cells] \
    [join [lmap {master count} $hold_masters {format "%d %s" $count $master}] ", "]]
  lappend lines [format "  %-28s %7d" "clock tree cells" $tree_new]
  dict for {key names} $other_new {
    lappend lines [format "  %-28s %7d  (not hold repair, e.g. %s)" "other: $key" [llength $names] [lindex $names 0]]
  }
  lappend lines [format "  %-28s %7d" "fillers, decaps, taps" $physical_new]
  lappend lines ""
  lappend lines [format "%-44s %8s %9s %10s %8s %10s" "endpoint class of the buffer" buffers "via logic" "area um2" \
    "of cells" endpoints]
  foreach class $class_order {
    lappend lines [format "%-44s %8d %9d %10.1f %7.2f%% %10d" $class $class_buffers($class) $class_logic($class) \
      $class_area($class) [expr {100.0 * $class_area($class) / $total_area}] $class_pins($class)]
  }
  lappend lines [format "%-44s %8d %9d %10.1f %7.2f%% %10d" total $hold_total \
    [tcl::mathop::+ {*}[dict values $via_logic]] $hold_area [expr {100.0 * $hold_area / $total_area}] \
    [dict size $endpoints]]
  lappend lines [format "Cell area is %d standard cells, %.1f um2, without fillers, decaps, taps and macros." \
    $cell_count $total_area]
  lappend lines "A buffer is followed through buffers, inverters and logic gates to the flops, macros, ports and"
  lappend lines "clock cells it reaches, and its class names the kinds of pin found there. \"via logic\" counts"
  lappend lines "buffers with an endpoint behind a logic gate. Endpoints are the pins of each class below any"
  lappend lines "hold buffer, each counted once."
  lappend lines ""
  lappend lines "Scan-in hops behind hold buffers, by the clock leaves of launch and capture"
  lappend lines [format "%-22s %6s %8s %10s   %s" "" hops buffers "area um2" "hop length um: mean, median, max"]
  foreach kind $hop_kinds {
    if {$kind_hops($kind) == 0 && $kind_buffers($kind) == 0} {
      continue
    }
    set lengths $kind_lengths($kind)
    if {[llength $lengths]} {
      set spread [format "%6.1f %6.1f %6.1f" [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] \
        [median $lengths] [tcl::mathfunc::max {*}$lengths]]
    } else {
      set spread "     -      -      -"
    }
    lappend lines [format "%-22s %6d %8d %10.1f   %s" $kind $kind_hops($kind) $kind_buffers($kind) $kind_area($kind) $spread]
  }
  lappend lines "All scan hops of the design: [join [lmap {kind count} $all_hops {format "%d %s" $count $kind}] ", "]."
  lappend lines ""
  lappend lines "Hold slack at the endpoints, worst path each, in ps"
  lappend lines "$parasitics, constraints $sdc_name, SS and FF in one session"
  lappend lines "derates 5% early and late on cells and nets, 10% on fakeram_256x128"
  lappend lines [format "%-44s %9s %9s %9s %9s   %9s %9s %9s %9s" "" "SS < 0" "SS worst" "FF < 0" "FF worst" \
    "SS < 0" "SS worst" "FF < 0" "FF worst"]
  lappend lines [format "%-44s %39s   %39s" "endpoint class" "with the buffers" "without them, estimated"]
  foreach class $class_order {
    if {$class_pins($class) == 0} {
      continue
    }
    lappend lines [format "%-44s %9d %9s %9d %9s   %9d %9s %9d %9s" $class \
      [negative $with($class,ss)] [worst $with($class,ss)] [negative $with($class,ff)] [worst $with($class,ff)] \
      [negative $without($class,ss)] [worst $without($class,ss)] \
      [negative $without($class,ff)] [worst $without($class,ff)]]
  }
  foreach corner {ss ff} {
    set missing {}
    if {[dict exists $unconstrained $corner]} {
      set missing [dict get $unconstrained $corner]
    }
    set line [format "%s: %d of %d endpoints have no hold path" [string toupper $corner] \
      [llength $missing] [dict size $endpoints]]
    if {[llength $missing]} {
      set counts {}
      foreach pin $missing {
        dict incr counts [lindex [dict get $endpoints $pin] 1]
      }
      append line " ([join [lmap {class count} $counts {format "%d %s" $count $class}] ", "])"
    }
    lappend lines "$line."
  }
  lappend lines "The estimate takes the delay of the hold buffers on the worst path off its slack. It keeps"
  lappend lines "the driver's load and the wires as routed, so it is a guide, not a timing run without them."
  lappend lines ""
  lappend lines "hold_classes: done"

  set report [open $report_file w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
} message]} {
  fail $message
}
