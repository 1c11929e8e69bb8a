# Hand-off views of the routed block, with a read-back of the timing models

set flow_dir [file dirname [file normalize [info script]]]
set build_dir build/fre
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set log_dir $build_dir/logs
set report_dir $build_dir/reports
set run_start [clock seconds]

proc fail {message} {
  puts "views: FAIL ($message)"
  exit 1
}

if {[catch {
  # The ECO stage extracts the final routes again, so its SPEF wins when the
  # build has one.
  set spef_file $build_dir/6_route.spef
  if {[file exists $build_dir/6_eco.spef]} {
    set spef_file $build_dir/6_eco.spef
  }
  if {[info exists ::env(SPEF_FILE)]} {
    set spef_file $::env(SPEF_FILE)
  }
  set ::env(VIEW_SPEF) $spef_file

  foreach file [list $build_dir/6_final.odb $build_dir/6_final.v $spef_file] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }

  # With VIEWS_CHECK_ONLY set, the views already in the folder are checked
  # again and only the report is written.
  set check_only [expr {[info exists ::env(VIEWS_CHECK_ONLY)] && $::env(VIEWS_CHECK_ONLY) ne ""}]
  set times {}
  file mkdir $log_dir $report_dir
  if {!$check_only} {
    # Old views are removed first, so that a session that stops leaves
    # nothing behind that could pass for its output.
    file delete -force $views_dir
    file mkdir $views_dir

    # netlist and parasitics as routed
    # The finish stage wrote the netlist without fillers and taps. The files
    # are copied by content, because the build folder can hold links.
    foreach {from to} [list $build_dir/6_final.v fre.v $spef_file fre.spef] {
      set step_start [clock milliseconds]
      set source [open $from rb]
      set target [open $views_dir/$to wb]
      fcopy $source $target
      close $source
      close $target
      lappend times [list $to [expr {([clock milliseconds] - $step_start) / 1000.0}]]
    }

    # sessions
    # Each timing model gets a session with its corner alone. With several
    # corners loaded, write_timing_model gives every model the slow corner's
    # clock to output, which would hide hold misses at the top.
    set sessions {
      abstract ss fre.lef
      func ss fre_func.sdc
      mbist ss fre_mbist.sdc
      shift ss fre_shift.sdc
      capture ss fre_capture.sdc
      model ss fre_ss.lib
      model tt fre_tt.lib
      model ff fre_ff.lib
    }
    foreach {view corner output} $sessions {
      set log_file $log_dir/views_$output.log
      set ::env(VIEW) $view
      set ::env(VIEW_CORNER) $corner
      set step_start [clock milliseconds]
      set status [catch {exec openroad -no_init -exit -threads 2 [file join $flow_dir views_corner.tcl] \
        > $log_file 2>@1} message]
      set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
      if {$status || ![file exists $views_dir/$output] || [file size $views_dir/$output] == 0} {
        fail "no $output from the $view session at $corner, log in $log_file"
      }
      puts [format "%-20s %6.1f s" $output $seconds]
      lappend times [list $output $seconds]
    }
  }

  # checks on the views
  set checks {}
  set failures 0
  proc check {ok text} {
    global checks failures
    lappend checks "[expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} {
      incr failures
    }
  }

  proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
  }

  # abstract pins
  set lef_pins {}
  set power_pins {}
  set pin_layers {}
  set obstructed {}
  set pin ""
  set section ""
  foreach line [split [read_file $views_dir/fre.lef] "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      set section pin
      lappend lef_pins $pin
    } elseif {[regexp {^  OBS$} $line]} {
      set section obstruction
    } elseif {[regexp {^  END\M} $line]} {
      set section ""
    } elseif {$section eq "pin" && [regexp {USE (POWER|GROUND) ;} $line]} {
      lappend power_pins $pin
      set lef_pins [lrange $lef_pins 0 end-1]
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "pin" && [lindex $lef_pins end] eq $pin} {
        dict incr pin_layers $layer
      } elseif {$section eq "obstruction"} {
        dict incr obstructed $layer
      }
    }
  }
  set lef_pins [lsort $lef_pins]
  set off_layers [lsearch -all -inline -not -regexp [dict keys $pin_layers] {^M[1-7]$}]
  check [expr {[llength $lef_pins] > 0 && [llength $off_layers] == 0}] \
    "abstract: [llength $lef_pins] signal pins on [lsort [dict keys $pin_layers]], supply pins [lsort $power_pins]"
  set metals [lsort -dictionary [lsearch -all -inline -regexp [dict keys $obstructed] {^M\d$}]]
  check [expr {[llength $metals] > 0}] "abstract: obstructions on $metals"

  # netlist
  set netlist [read_file $views_dir/fre.v]
  set physical [regexp -all -line {^\s*(FILLER|TAPCELL|DECAP)\w*\s} $netlist]
  check [expr {[regexp {(^|\n)module fre\s*\(} $netlist] && $physical == 0}] \
    "netlist: module fre, $physical physical cells"

  check [expr {[file size $views_dir/fre.spef] == [file size $spef_file]}] \
    "parasitics: [file size $views_dir/fre.spef] bytes, copied from $spef_file"

  # constraints by mode
  foreach mode {func mbist shift capture} {
    set sdc [read_file $views_dir/fre_$mode.sdc]
    set clocks [regexp -all -line {^create_(generated_)?clock } $sdc]
    set cases [regexp -all -line {^set_case_analysis } $sdc]
    check [expr {$clocks > 0 && $cases > 0}] "constraints $mode: $clocks clocks, $cases case settings"
  }

  # Liberty read back
  # This session has read no Liberty before, so each model stands alone.
  proc liberty_pins {text} {
    set pins {}
    foreach {- name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] {
      lappend pins $name
    }
    return [lsort $pins]
  }

  # Clock to output by output pin, clock and edge, as the list of its table
  # values by load.
  proc clock_to_output {text} {
    set arcs {}
    set pin ""
    set type ""
    set related ""
    set edge ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set type ""
        set related ""
      } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
        set related $name
      } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
        set type $name
      } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> name]} {
        set edge $name
      } elseif {$type eq "rising_edge" && $edge ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
        dict set arcs "$pin $related $edge" [split [string map {" " ""} $values] ,]
        set edge ""
      }
    }
    return $arcs
  }

  set arcs {}
  foreach corner {ss tt ff} {
    set lib_file $views_dir/fre_$corner.lib
    set status [catch {read_liberty $lib_file} message]
    set cell [expr {$status ? "" : [get_lib_cells -quiet fre_$corner/fre]}]
    check [expr {!$status && [llength $cell] == 1}] "liberty $corner: read back[expr {$status ? ", $message" : ""}]"
    set text [read_file $lib_file]
    set pins [liberty_pins $text]
    check [expr {$pins eq [lsort [concat $lef_pins $power_pins]]}] \
      "liberty $corner: [llength $pins] pins, as in the abstract"
    dict set arcs $corner [clock_to_output $text]
    check [expr {[dict size [dict get $arcs $corner]] > 0}] \
      "liberty $corner: [dict size [dict get $arcs $corner]] clock to output tables"
  }

  # Every table entry must fall from ss to tt to ff. A fast model written
  # with the slow corner loaded comes out just under the slow one, so it is
  # held against the typical model too.
  set worst {}
  foreach corner {ss tt ff} {
    set first {}
    dict for {key values} [dict get $arcs $corner] {
      lappend first [lindex $values 0]
    }
    dict set worst $corner [expr {[llength $first] ? [tcl::mathfunc::max {*}$first] : 0.0}]
  }
  set unordered 0
  set compared 0
  dict for {key slow_values} [dict get $arcs ss] {
    if {![dict exists $arcs tt $key] || ![dict exists $arcs ff $key]} {
      incr unordered
      continue
    }
    foreach slow $slow_values typical [dict get $arcs tt $key] fast [dict get $arcs ff $key] {
      incr compared
      if {$slow eq "" || $typical eq "" || $fast eq "" || !($fast < $typical && $typical < $slow)} {
        incr unordered
      }
    }
  }
  set tables [lmap corner {ss tt ff} {dict size [dict get $arcs $corner]}]
  check [expr {$compared > 0 && $unordered == 0 && [llength [lsort -unique $tables]] == 1}] \
    "clock to output: ff below tt below ss in $compared table entries, $unordered not"
  check [expr {[dict get $worst ff] < [dict get $worst tt] && [dict get $worst tt] < [dict get $worst ss]}] \
    [format "clock to output, latest output at the smallest load: ss %.1f ps, tt %.1f ps, ff %.1f ps" \
      [dict get $worst ss] [dict get $worst tt] [dict get $worst ff]]

  # report
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  set report_file $report_dir/views.rpt
  set report [open $report_file w]
  puts $report "Hand-off views of $build_dir/6_final.odb in $views_dir"
  puts $report ""
  if {$check_only} {
    puts $report "views checked again, not written"
  } else {
    puts $report [format "%-22s %10s" view "time (s)"]
    foreach entry $times {
      puts $report [format "%-22s %10.1f" {*}$entry]
    }
    puts $report [format "%-22s %10d" total [expr {[clock seconds] - $run_start}]]
  }
  puts $report ""
  foreach line $checks {
    puts $report $line
  }
  puts $report ""
  puts $report "views: $verdict"
  close $report
  puts [read_file $report_file]
  if {$failures} {
    exit 1
  }
} message]} {
  fail $message
}
