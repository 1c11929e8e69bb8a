# Clock skew, shift group offsets and ring alignment of the routed block at SS

set script_file [file normalize [info script]]
set root_dir [file dirname [file dirname $script_file]]
set build_dir build/fre
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
set odb_file $build_dir/6_final.odb

# The ECO stage extracts the final routes again, so its SPEF wins when the
# build has one.
set spef_file $build_dir/6_route.spef
if {[file exists $build_dir/6_eco.spef]} {
  set spef_file $build_dir/6_eco.spef
}
# The slew stage extracts its renamed database again.
if {[file exists $build_dir/6_eco_slew.spef]} {
  set spef_file $build_dir/6_eco_slew.spef
}
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}

set skew_limit 80.0
set offset_step 1000.0
set offset_limit 100.0
set ring_limit 100.0
set tree_limit 50.0

# The capture constraints bound scan_en to the shift mux selects. The check
# reads that bound from the constraints; CAPTURE_SDC names another file.
set capture_sdc $root_dir/flow/sdc/fre_capture.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
  set capture_sdc $::env(CAPTURE_SDC)
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each mode is measured in a session of its own, one corner loaded, and
# leaves its arrivals in a data file for the summary.
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  set ::env(CORNERS) ss
  source $root_dir/flow/common.tcl

  foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  read_database $odb_file
  set ::clock_tree_built 1
  if {$mode eq "capture"} {
    read_sdc $capture_sdc
  } else {
    read_sdc $root_dir/flow/sdc/fre_$mode.sdc
  }

  if {$mode eq "shift"} {
    # The shift constraints hold every clock gate's SE pin at 0, so the
    # gates pass the rising edge in the timer as they do in the mode.
    set clocks {0 shift_group0 1 shift_group1 2 shift_group2 3 shift_group3 ring shift_ring}
  } elseif {$mode eq "func"} {
    set clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk ring ring_clk}
  } elseif {$mode eq "capture"} {
    # The constraints hold the shift mux selects, A2 and B2, at their pins,
    # so the timer stops the scan_en paths there. This session holds the tap
    # inputs (B1) low instead, which leaves each mux on scan_clk and B2
    # reached from scan_en. A2, behind the select inverter, is then a gating
    # input of the clock, where the timer reports no data arrival, so the
    # inverter's input stands for it.
    set clocks {}
    set shift_muxes {}
    foreach group {1 2 3} {
      lappend shift_muxes "u_clocking.g_shift\[$group\].u_shift_mux.u_mux"
    }
    foreach mux $shift_muxes {
      unset_case_analysis [get_pins $mux/A2]
      unset_case_analysis [get_pins $mux/B2]
      set_case_analysis 0 [get_pins $mux/B1]
    }
  } else {
    error "unknown mode $mode"
  }
  set_propagated_clock [all_clocks]

  # Skew and offsets are figures of the tree at SS. The 5% OCV derates of
  # the mode constraints belong to the timing checks, and would stretch a
  # 1.0 ns tap to 1.05 ns here. The scan_en bound of capture is such a
  # check, so that session keeps them.
  if {$mode ne "capture"} {
    unset_timing_derate
  }
  read_spef $spef_file

  # Only the outputs that drive nothing, such as the tree's dummy loads, may
  # lack parasitics. Any other gap means the SPEF belongs to another
  # database.
  set block [ord::get_db_block]
  set dangling 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        incr dangling
      }
    }
  }
  tee -variable text -quiet report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation counts in: $text"
  }
  if {$unannotated > $dangling || $partial > 0} {
    error "$unannotated drivers lack parasitics and $partial have them in part in $spef_file,\
      against $dangling outputs that drive nothing"
  }

  # clock muxes
  set muxes {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_clocking\.g_group\[(\d)\]\.u_group_mux\.u_mux$} $name -> group]} {
      dict set muxes $group $inst
    } elseif {$name eq "u_clocking.u_ring_mux.u_mux"} {
      dict set muxes ring $inst
    }
  }
  if {[lsort [dict keys $muxes]] ne {0 1 2 3 ring}} {
    error "found clock muxes [lsort [dict keys $muxes]], expected 0 1 2 3 ring"
  }

  # A cell whose outputs drive nothing is a dummy load of the tree builder.
  proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        return 0
      }
    }
    return 1
  }

  # Flops below a clock net, through the tree buffers and clock gates.
  # Any other cell on the tree stops the check, because its sense and
  # sinks would be guessed.
  proc clock_sinks {net} {
    global macro_pins
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        lappend flops $iterm
      } elseif {[$master isBlock]} {
        lappend macro_pins $iterm
      } elseif {[drives_nothing $inst]} {
        continue
      } elseif {[regexp {^(BUF|ICG)} $cell]} {
        set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend flops {*}[clock_sinks [$output getNet]]
        }
      } else {
        error "$cell [$inst getName] on the clock net [$net getName]"
      }
    }
    return $flops
  }

  proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  # Late rising arrival of a clock at a pin. A pin can also see the clock
  # as data, from a gate's enable, and that arrives later, so the earliest
  # late arrival is the clock's own.
  proc clock_arrival {pin clock} {
    tee -variable text -quiet [list report_arrival $pin]
    set best ""
    foreach {- late} [regexp -all -inline "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text] {
      if {$best eq "" || $late < $best} {
        set best $late
      }
    }
    if {$best eq ""} {
      error "no rising $clock arrival at [get_full_name $pin]: [string trim $text]"
    }
    return $best
  }

  # scan_en to the shift mux selects, late arrivals at SS against the bound
  # of the capture constraints, which counts from the scan_clk edge
  if {$mode eq "capture"} {
    set handle [open $capture_sdc]
    set sdc_text [read $handle]
    close $handle
    if {![regexp -line {^set_max_delay (\S+) -from \[get_ports scan_en\]} $sdc_text -> bound]} {
      error "no set_max_delay from scan_en in $capture_sdc"
    }
    set pins {}
    foreach mux $shift_muxes {
      lappend pins [string map {u_mux u_select_inv} $mux]/A $mux/B2
    }
    tee -variable text -quiet report_tns
    set selects {}
    foreach pin $pins {
      tee -variable text -quiet [list report_arrival [get_pins $pin]]
      set late ""
      foreach {- value} [regexp -all -inline {\(scan_clk \^\) [rf] [-0-9.]+:([-0-9.]+)} $text] {
        if {$late eq "" || $value > $late} {
          set late $value
        }
      }
      if {$late eq ""} {
        error "no scan_en arrival at $pin: [string trim $text]"
      }
      dict set selects [string map {\\ ""} $pin] $late
    }
    set handle [open $report_dir/check_clocks_capture.data w]
    puts $handle [dict create mode capture bound $bound sdc $capture_sdc selects $selects]
    close $handle
    puts "check_clocks: capture arrivals at [dict size $selects] shift mux selects written"
    exit 0
  }

  # arrivals by group
  set macro_pins {}
  set data [dict create mode $mode]
  set reached {}
  foreach {group clock} $clocks {
    set mux [dict get $muxes $group]
    set flops [clock_sinks [[$mux findITerm Y] getNet]]
    if {![llength $flops]} {
      error "no flops below the clock mux of group $group"
    }
    set times {}
    set earliest ""
    set latest ""
    foreach iterm $flops {
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      if {[dict exists $reached $name]} {
        error "$name is reached from group [dict get $reached $name] and group $group"
      }
      dict set reached $name $group
      set time [clock_arrival [sta_pin $iterm] $clock]
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time $name]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $name]
      }
      lappend times $time
    }
    dict set data $group [dict create clock $clock times $times earliest $earliest latest $latest \
      mux [clock_arrival [sta_pin [$mux findITerm Y]] $clock]]
  }

  # macro clock pins below the core clock muxes
  set macro_times {}
  set macro_names {}
  foreach iterm [expr {$mode eq "func" ? $macro_pins : {}}] {
    lappend macro_times [clock_arrival [sta_pin $iterm] [dict get $clocks 0]]
    lappend macro_names [string map {\\ ""} [[$iterm getInst] getName]]
  }
  dict set data macros [dict create times $macro_times names $macro_names]

  # Every register outside the macros must belong to exactly one group.
  set missed {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match fakeram* [get_property $cell ref_name]] && ![dict exists $reached $name]} {
      lappend missed $name
    }
  }
  if {[llength $missed]} {
    error "[llength $missed] registers below no clock mux, such as [lrange $missed 0 2]"
  }

  file mkdir $report_dir
  set handle [open $report_dir/check_clocks_$mode.data w]
  puts $handle $data
  close $handle
  puts "check_clocks: $mode arrivals of [dict size $reached] flops written"
  exit 0
}

# summary of both modes
proc fail {message} {
  puts "check_clocks: FAIL ($message)"
  exit 1
}

if {[catch {
  set start [clock seconds]
  foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  file mkdir $report_dir $build_dir/logs
  set modes {}
  foreach mode {func shift capture} {
    set data_file $report_dir/check_clocks_$mode.data
    file delete $data_file
    set log_file $build_dir/logs/check_clocks_$mode.log
    set ::env(CLOCK_MODE) $mode
    set status [catch {exec openroad -no_init -exit -threads 2 $script_file > $log_file 2>@1} message]
    unset ::env(CLOCK_MODE)
    if {$status || ![file exists $data_file]} {
      set handle [open $log_file]
      set lines [split [string trim [read $handle]] "\n"]
      close $handle
      puts [join [lrange $lines end-9 end] "\n"]
      fail "the $mode session stopped, log in $log_file"
    }
    set handle [open $data_file]
    dict set modes $mode [read $handle]
    close $handle
  }

  set rows {}
  set failures 0
  proc row {name data target verdict} {
    global rows failures
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend rows [list $name {*}$data $target $verdict]
  }

  proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }

  proc arrivals {times} {
    return [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
      [tcl::mathfunc::max {*}$times] [spread $times]]
  }

  proc limit {value bound} {
    return [expr {$value <= $bound ? "PASS" : "FAIL"}]
  }

  set func [dict get $modes func]
  set shift [dict get $modes shift]
  set capture [dict get $modes capture]

  # skew
  foreach group {0 1 2 3} {
    set times [dict get $shift $group times]
    row "shift group $group skew" [arrivals $times] "<= $skew_limit" [limit [spread $times] $skew_limit]
  }
  set times [dict get $shift ring times]
  row "shift ring flops skew" [arrivals $times] "" info

  set core_times {}
  foreach group {0 1 2 3} {
    lappend core_times {*}[dict get $func $group times]
  }
  # The requirement's core clock skew counts every sink of core_clk, the
  # macro clock pins too.
  set macro_times [dict get $func macros times]
  if {[llength $macro_times] != 8} {
    fail "[llength $macro_times] macro clock pins below the core clock muxes, expected 8"
  }
  set sink_times [concat $core_times $macro_times]
  row "core_clk skew, every sink" [arrivals $sink_times] "<= $skew_limit" [limit [spread $sink_times] $skew_limit]
  row "core_clk skew, flops" [arrivals $core_times] "" info
  row "core_clk macro clock pins" [arrivals $macro_times] "" info
  foreach group {0 1 2 3} {
    row "core_clk group $group" [arrivals [dict get $func $group times]] "" info
  }
  row "ring_clk skew" [arrivals [dict get $func ring times]] "" info

  # offsets in shift
  foreach group {1 2 3} {
    set previous [expr {$group - 1}]
    set offset [expr {[mean [dict get $shift $group times]] - [mean [dict get $shift $previous times]]}]
    row "shift offset, group $previous to $group" [list "" "" "" "" $offset] \
      "$offset_step +- $offset_limit" [limit [expr {abs($offset - $offset_step)}] $offset_limit]
  }
  set offset [expr {[mean [dict get $shift ring times]] - [mean [dict get $shift 1 times]]}]
  row "shift ring flops after group 1" [list "" "" "" "" $offset] "0 +- $ring_limit" \
    [limit [expr {abs($offset)}] $ring_limit]

  # Each tree behind its mux is the same in both modes, so the mean delay from
  # the mux output to the flops must agree. A shift clock read on the wrong
  # edge shows here as a 2 ns difference.
  foreach group {0 1 2 3 ring} {
    set tree_shift [expr {[mean [dict get $shift $group times]] - [dict get $shift $group mux]}]
    set tree_func [expr {[mean [dict get $func $group times]] - [dict get $func $group mux]}]
    set difference [expr {$tree_shift - $tree_func}]
    set label [expr {$group eq "ring" ? "ring" : "group $group"}]
    row "tree behind mux, $label, shift - func" [list "" "" "" "" $difference] "0 +- $tree_limit" \
      [limit [expr {abs($difference)}] $tree_limit]
  }

  # scan_en to the shift mux selects in capture
  set bound [dict get $capture bound]
  dict for {pin late} [dict get $capture selects] {
    row "scan_en to $pin" [list "" "" "" "" $late] "<= $bound" [limit $late $bound]
  }

  # report
  set report_file $report_dir/check_clocks.rpt
  set report [open $report_file w]
  puts $report "Clock skew and offsets at SS, late rising arrivals at the flops' clock pins (ps)"
  puts $report "database $odb_file, parasitics $spef_file"
  puts $report "core_clk and ring_clk from the func constraints, shift group clocks from the shift constraints"
  puts $report "scan_en to the shift mux selects from [dict get $capture sdc]"
  puts $report ""
  puts $report [format "%-38s %6s %8s %8s %8s %9s  %-16s %s" "" flops min mean max measured target result]
  foreach entry $rows {
    lassign $entry name count low average high value target verdict
    set numbers [lmap number [list $low $average $high $value] {
      expr {$number eq "" ? "" : [format %.1f [expr {abs($number) < 0.05 ? 0.0 : $number}]]}
    }]
    puts $report [format "%-38s %6s %8s %8s %8s %9s  %-16s %s" $name $count {*}$numbers $target $verdict]
  }
  puts $report ""
  puts $report "Skew rows measure max - min. Insertion counts from the clock port, so a shift"
  puts $report "group's includes its taps. The arrivals are nominal SS delays, without the"
  puts $report "5% OCV derates of the mode constraints, which the timing checks apply. The shift"
  puts $report "constraints hold every clock gate's SE pin at 0, so that the gates pass the"
  puts $report "rising edge."
  puts $report "The core_clk skew counts the flops and the eight macro clock pins. The scan_en"
  puts $report "rows give the latest arrival at each shift mux's B2 select and at the input of"
  puts $report "its select inverter, which drives A2 (the inverter's own delay is not in them),"
  puts $report "with the input delay and the derates of the capture constraints, against their"
  puts $report "set_max_delay; the capture session holds the tap inputs of the shift muxes low"
  puts $report "in place of their selects."
  puts $report ""
  puts $report "Earliest and latest flops"
  foreach {mode data} [list shift $shift func $func] {
    foreach group {0 1 2 3 ring} {
      lassign [dict get $data $group earliest] early_time early_name
      lassign [dict get $data $group latest] late_time late_name
      puts $report [format "%-5s %-5s %-13s mux %7.1f  earliest %7.1f %s" $mode $group \
        [dict get $data $group clock] [dict get $data $group mux] $early_time $early_name]
      puts $report [format "%-39s latest %7.1f %s" "" $late_time $late_name]
    }
  }
  puts $report ""
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts $report "check_clocks: $verdict"
  close $report
} message]} {
  fail $message
}

set handle [open $report_file]
set text [read $handle]
close $handle
puts -nonewline $text
puts "report in $report_file, [expr {[clock seconds] - $start}] s"
if {$failures} {
  exit 1
}
