# Hand-off views of the routed block, each read back by the tool that uses it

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
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set run_start [clock seconds]

proc fail {message} {
  puts "views: FAIL ($message)"
  exit 1
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc copy_file {from to} {
  set source [open $from rb]
  set target [open $to wb]
  fcopy $source $target
  close $source
  close $target
}

if {[catch {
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
  set ::env(VIEW_SPEF) $spef_file

  set inputs [list $build_dir/6_final.odb $build_dir/6_final.v $build_dir/6_final.gds \
    $build_dir/5_scan_chains.txt $spef_file]
  foreach file $inputs {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }

  # With VIEWS_CHECK_ONLY set, the views already in the folder are checked
  # again and only the report is written. The sessions' data files in the
  # reports folder must then be there from the run that wrote the views.
  set check_only [expr {[info exists ::env(VIEWS_CHECK_ONLY)] && $::env(VIEWS_CHECK_ONLY) ne ""}]
  set times {}
  file mkdir $log_dir $report_dir
  if {!$check_only} {
    # Old views and data are removed first, so that a session that stops
    # leaves nothing behind that could pass for its output.
    file delete -force $views_dir {*}[glob -nocomplain $report_dir/views_*.data]
    file mkdir $views_dir

    # files copied as written by the flow
    # The finish stage wrote the netlist without fillers and taps, and the
    # GDS with the SRAMs as outlines. Files are copied by content, because
    # the build folder can hold links.
    set copies [list $build_dir/6_final.v fre.v $spef_file fre.spef $build_dir/6_final.gds fre.gds \
      $build_dir/5_scan_chains.txt fre_scan_chains.txt]
    foreach {from to} $copies {
      set step_start [clock milliseconds]
      copy_file $from $views_dir/$to
      lappend times [list $to [expr {([clock milliseconds] - $step_start) / 1000.0}]]
    }

    # sessions
    # Each timing model gets a session with its corner alone. With several
    # corners loaded, write_timing_model gives every model the slow corner's
    # clock to output, which would hide hold misses at the top. The clocks
    # session reads the netlist and SPEF views at every corner, and the
    # constraints session reads each mode's SDC view back.
    set sessions {
      abstract ss fre.lef
      func ss fre_func.sdc
      mbist ss fre_mbist.sdc
      shift ss fre_shift.sdc
      capture ss fre_capture.sdc
      model ss fre_ss.lib
      model tt fre_tt.lib
      model ff fre_ff.lib
      clocks {ss tt ff} ../reports/views_clocks.data
      constraints ss ../reports/views_constraints.data
    }
    foreach {view corner output} $sessions {
      set name [file tail $output]
      set log_file $log_dir/views_$name.log
      set ::env(VIEW) $view
      set ::env(VIEW_CORNER) $corner
      set step_start [clock milliseconds]
      set status [catch {exec openroad -no_init -exit -threads 2 [file join $flow_dir views_corner.tcl] \
        > $log_file 2>@1} message]
      set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
      set path [expr {[string match ../reports/* $output] ? "$report_dir/$name" : "$views_dir/$output"}]
      if {$status || ![file exists $path] || [file size $path] == 0} {
        fail "no $name from the $view session at $corner, log in $log_file"
      }
      puts [format "%-26s %6.1f s" $name $seconds]
      lappend times [list $name $seconds]
    }
  }

  # checks on the views
  set checks {}
  set notes {}
  set failures 0
  proc check {ok text} {
    global checks failures
    lappend checks "[expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} {
      incr failures
    }
  }

  # A data file that a session should have left must be there and parse.
  proc session_data {name} {
    set path $::report_dir/$name
    if {![file exists $path]} {
      error "$path is missing, so its checks can't run"
    }
    set data [string trim [read_file $path]]
    if {[catch {dict size $data}]} {
      error "$path does not parse"
    }
    return $data
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # abstract as the top reads it
  # The abstract goes into this session with the technology LEF alone, and
  # each pin is held against the placement in the routed database.
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/fre.lef
  set master [[ord::get_db] findMaster fre]
  if {$master eq "NULL"} {
    error "no macro fre in $views_dir/fre.lef"
  }
  set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {round($value / $::micron * 1000) / 1000.0}
    }]
  }
  set width [expr {[$master getWidth] / $micron}]
  set height [expr {[$master getHeight] / $micron}]
  set placed [session_data views_pins.data]
  lassign [dict get $placed die] die_x0 die_y0 die_x1 die_y1
  check [expr {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001}] \
    [format "abstract: %.3f x %.3f um, as the die of the routed database" $width $height]

  set signal_pins {}
  set off_edge {}
  set moved {}
  set sides {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[microns $box]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name $boxes
      continue
    }
    lappend signal_pins $name
    # West and east pins are on M4, north and south pins on M5, and each
    # touches its edge.
    set side ""
    if {[llength $boxes] == 1} {
      lassign [lindex $boxes 0] layer x0 y0 x1 y1
      if {$layer eq "M4" && $x0 == 0} {
        set side west
      } elseif {$layer eq "M4" && abs($x1 - $width) < 0.001} {
        set side east
      } elseif {$layer eq "M5" && $y0 == 0} {
        set side south
      } elseif {$layer eq "M5" && abs($y1 - $height) < 0.001} {
        set side north
      }
    }
    if {$side eq ""} {
      lappend off_edge $name
    } else {
      dict incr sides $side
    }
    set routed {}
    if {[dict exists $placed pins $name]} {
      foreach box [dict get $placed pins $name boxes] {
        lappend routed [list [lindex $box 0] {*}[lmap value [lrange $box 1 end] {expr {round($value * 1000) / 1000.0}}]]
      }
    }
    if {[lsort $routed] ne [lsort $boxes]} {
      lappend moved $name
    }
  }
  set routed_signals [lsort [dict keys [dict filter [dict get $placed pins] script {name entry} {
    expr {[dict get $entry type] ni {POWER GROUND}}
  }]]]
  check [expr {[llength $signal_pins] > 0 && [llength $off_edge] == 0}] \
    "abstract: [llength $signal_pins] signal pins on the edge, [join [lmap side {west east north south} {
      string cat $side " " [expr {[dict exists $sides $side] ? [dict get $sides $side] : 0}]
    }] ", "], off the edge or on the wrong layer [llength $off_edge] [lrange $off_edge 0 2]"
  check [expr {[lsort $signal_pins] eq $routed_signals && [llength $moved] == 0}] \
    "abstract: pins as placed in the routed database, [llength $moved] moved [lrange $moved 0 2]"

  set supply_text {}
  set supply_ok [expr {[lsort [dict keys $supplies]] eq {VDD VSS}}]
  dict for {name boxes} $supplies {
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    if {$layers ne "M9"} {
      set supply_ok 0
    }
    lappend supply_text "$name [llength $boxes] shapes on $layers"
  }
  check $supply_ok "abstract: supply pins [join $supply_text ", "]"

  # Every signal layer must be blocked over the whole outline.
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lassign [microns $box] x0 y0 x1 y1
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} {
      lappend covered $layer
    }
  }
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} {
      lappend open_layers $layer
    }
  }
  check [expr {[llength $open_layers] == 0}] \
    "abstract: obstructions over the whole outline on [lsort -dictionary -unique [lsearch -all -inline -regexp $covered {^M\d$}]],\
      M1 to M7 not covered [llength $open_layers] $open_layers"

  # layout as KLayout reads it
  set gds_script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
top = layout.top_cells()[0]
box = top.dbbox()
macros = sum(1 for inst in top.each_inst() if inst.cell.name == "fakeram_256x128")
ram = layout.cell("fakeram_256x128")
layers = []
if ram is not None:
    layers = sorted({f"{layout.get_info(i).layer}/{layout.get_info(i).datatype}"
                     for i in layout.layer_indexes() if not ram.shapes(i).is_empty()})
print("gds", "{" + " ".join(tops) + "}", box.left, box.bottom, box.right, box.top, macros, "{" + " ".join(layers) + "}")
  }
  set status [catch {exec $::env(PYTHON_EXE) -c $gds_script $views_dir/fre.gds 2>@1} output]
  if {$status || ![regexp {gds \{([^\}]*)\} (\S+) (\S+) (\S+) (\S+) (\d+) \{([^\}]*)\}} $output -> \
    tops x0 y0 x1 y1 macros ram_layers]} {
    check 0 "layout: KLayout could not read $views_dir/fre.gds: [string trim $output]"
  } else {
    check [expr {$tops eq "fre" && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001}] \
      "layout: top cell $tops, $x0 $y0 to $x1 $y1 um, the abstract's outline"
    check [expr {$macros == 8 && $ram_layers eq "235/0"}] \
      "layout: $macros fakeram_256x128 as outlines only (layers $ram_layers), for the top to replace"
  }

  # netlist
  set netlist [read_file $views_dir/fre.v]
  set physical [regexp -all -line {^\s*(FILLER|TAPCELL|DECAP)\w*\s} $netlist]
  check [expr {[regexp {(^|\n)module fre\s*\(} $netlist] && $physical == 0}] \
    "netlist: module fre, $physical physical cells"
  set ports {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);} $netlist] {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit 0} {$bit <= $range} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  set scan_flops {}
  foreach {- instance} [regexp -all -inline -line {^\s*SDF\w+\s+\\?(\S+)\s*\(} $netlist] {
    dict set scan_flops $instance 1
  }

  # parasitics and the netlist read back
  set clocks_data [session_data views_clocks.data]
  set corners [dict get $clocks_data corners]
  check [expr {[file size $views_dir/fre.spef] == [file size $spef_file]}] \
    "parasitics: [file size $views_dir/fre.spef] bytes, copied from $spef_file"
  check [expr {$corners eq {ss tt ff}}] \
    "netlist and parasitics: linked and annotated at [join $corners ", "] in the clocks session, one SPEF for every corner"

  # constraints by mode
  # Every input that is neither a clock nor held by case analysis needs an
  # input delay for both min and max, and every output an output delay.
  # scan_out is held low by test_mode in func and mbist and has no budget
  # there.
  set constraints [session_data views_constraints.data]
  foreach mode {func mbist shift capture} {
    set sdc [read_file $views_dir/fre_$mode.sdc]
    set clocks [regexp -all -line {^create_(generated_)?clock } $sdc]
    set cases [regexp -all -line {^set_case_analysis } $sdc]
    check [expr {$clocks > 0 && $cases > 0}] "constraints $mode: $clocks clocks, $cases case settings"

    set exempt {}
    foreach {- port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
      dict set exempt $port clock
    }
    foreach {- port} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $sdc] {
      dict set exempt $port case
    }
    set budgets {}
    foreach {- kind options port} [regexp -all -inline -line \
      {^set_(input|output)_delay (.*) \[get_ports \{([^\}]+)\}\]$} $sdc] {
      foreach side {max min} {
        if {[string match "*-$side *" "$options "] || ![regexp -- {-(max|min) } "$options "]} {
          dict set budgets $port $side 1
        }
      }
    }
    set missing {}
    dict for {port direction} $ports {
      if {[dict exists $exempt $port] || ($mode in {func mbist} && [string match scan_out* $port])} {
        continue
      }
      if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
        lappend missing $port
      }
    }
    check [expr {[dict size $ports] > 0 && [llength $missing] == 0}] \
      "constraints $mode: [dict size $budgets] ports with budgets, [llength $missing] without [lrange $missing 0 3]"

    set readback [dict get $constraints $mode]
    set warnings [dict get $readback warnings]
    set lost [lsearch -all -inline -regexp $warnings {not found|ERROR}]
    check [expr {[llength [dict get $readback clocks]] == $clocks && [llength $lost] == 0}] \
      "constraints $mode: read back on the netlist view with the clocks [dict get $readback clocks],\
        [llength $lost] objects not found"
    foreach warning $warnings {
      if {$warning ni $lost} {
        lappend notes "constraints $mode: $warning"
      }
    }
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

  # Tables by pin, related pin and timing type, each a dict of its groups
  # (cell_rise, rise_constraint and so on) with their index and values.
  proc liberty_arcs {text} {
    set arcs {}
    set pin ""
    set type ""
    set related ""
    set group ""
    set index {}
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
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> name]} {
        set group $name
        set index {}
      } elseif {$group ne "" && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
        set index [split [string map {" " ""} $values] ,]
      } elseif {$group ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
        dict set arcs "$pin $related $type" $group [list $index [split [string map {" " ""} $values] ,]]
        set group ""
      }
    }
    return $arcs
  }

  # Linear interpolation in a table of one index, as the timer does.
  proc lookup {table load} {
    lassign $table index values
    if {[llength $index] < 2} {
      return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }

  set lef_pins [lsort $signal_pins]
  set power_pins [lsort [dict keys $supplies]]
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
    dict set arcs $corner [liberty_arcs $text]
    set outputs [dict size [dict filter [dict get $arcs $corner] key {* rising_edge}]]
    check [expr {$outputs > 0}] "liberty $corner: $outputs clock to output tables"
  }

  # Every clock to output entry must fall from ss to tt to ff. A fast model
  # written with the slow corner loaded comes out just under the slow one,
  # so it is held against the typical model too.
  set worst {}
  foreach corner {ss tt ff} {
    set first {}
    dict for {key groups} [dict filter [dict get $arcs $corner] key {* rising_edge}] {
      foreach group {cell_rise cell_fall} {
        if {[dict exists $groups $group]} {
          lappend first [lindex [dict get $groups $group] 1 0]
        }
      }
    }
    dict set worst $corner [expr {[llength $first] ? [tcl::mathfunc::max {*}$first] : 0.0}]
  }
  set unordered 0
  set compared 0
  set tables {}
  foreach corner {ss tt ff} {
    lappend tables [dict size [dict filter [dict get $arcs $corner] key {* rising_edge}]]
  }
  dict for {key groups} [dict filter [dict get $arcs ss] key {* rising_edge}] {
    foreach group {cell_rise cell_fall} {
      if {![dict exists $groups $group] || ![dict exists $arcs tt $key $group] || ![dict exists $arcs ff $key $group]} {
        incr unordered
        continue
      }
      foreach slow [lindex [dict get $groups $group] 1] typical [lindex [dict get $arcs tt $key $group] 1] \
        fast [lindex [dict get $arcs ff $key $group] 1] {
        incr compared
        if {$slow eq "" || $typical eq "" || $fast eq "" || !($fast < $typical && $typical < $slow)} {
          incr unordered
        }
      }
    }
  }
  check [expr {$compared > 0 && $unordered == 0 && [llength [lsort -unique $tables]] == 1}] \
    "clock to output: ff below tt below ss in $compared table entries, $unordered not"
  check [expr {[dict get $worst ff] < [dict get $worst tt] && [dict get $worst tt] < [dict get $worst ss]}] \
    [format "clock to output, latest output at the smallest load: ss %.1f ps, tt %.1f ps, ff %.1f ps" \
      [dict get $worst ss] [dict get $worst tt] [dict get $worst ff]]

  # model against the block at a sample of ports
  # The block's setup constraint at an input is the period less the setup
  # uncertainty, the latest arrival and the setup slack, and its hold
  # constraint the earliest arrival less the hold slack and uncertainty.
  # Both are held against the worse of the model's rise and fall values,
  # and each output's latest arrival against the model's table at the same
  # load. Both sides are nominal.
  set tolerance 2.0
  set port_rows {}
  foreach corner {ss tt ff} {
    set data [session_data views_ports_$corner.data]
    set setup_margin [dict get $data setup_uncertainty]
    set hold_margin [dict get $data hold_uncertainty]
    set load [dict get $data load]
    set worst_error 0.0
    set missing {}
    set count 0
    dict for {port entry} [dict get $data ports] {
      set clock [dict get $entry clock]
      if {[dict get $entry direction] eq "input"} {
        set late [expr {max([dict get $entry rise_late], [dict get $entry fall_late])}]
        set early [expr {min([dict get $entry rise_early], [dict get $entry fall_early])}]
        set pairs [list setup_rising [expr {[dict get $entry period] - $setup_margin - $late - [dict get $entry slack_max]}] \
          hold_rising [expr {$early - [dict get $entry slack_min] - $hold_margin}]]
        foreach {type block} $pairs {
          set key "$port $clock $type"
          if {![dict exists $arcs $corner $key rise_constraint] || ![dict exists $arcs $corner $key fall_constraint]} {
            lappend missing "$port $type"
            continue
          }
          set model [expr {max([lookup [dict get $arcs $corner $key rise_constraint] 0],
            [lookup [dict get $arcs $corner $key fall_constraint] 0])}]
          set worst_error [expr {max($worst_error, abs($model - $block))}]
          lappend port_rows [list $corner $port [string map {_rising ""} $type] $block $model]
          incr count
        }
      } else {
        set key "$port $clock rising_edge"
        foreach {group edge} {cell_rise rise_late cell_fall fall_late} {
          if {![dict exists $arcs $corner $key $group]} {
            lappend missing "$port $group"
            continue
          }
          set model [lookup [dict get $arcs $corner $key $group] $load]
          set block [dict get $entry $edge]
          set worst_error [expr {max($worst_error, abs($model - $block))}]
          lappend port_rows [list $corner $port [string map {cell_ "clock to output, "} $group] $block $model]
          incr count
        }
      }
    }
    check [expr {$count > 0 && [llength $missing] == 0 && $worst_error <= $tolerance}] \
      [format "model %s against the block: %d arcs at %d sample ports, worst difference %.2f ps (within %.1f),\
        %d arcs missing %s" $corner $count [dict size [dict get $data ports]] $worst_error $tolerance \
        [llength $missing] [lrange $missing 0 1]]
  }

  # scan chains
  set chain_text [read_file $views_dir/fre_scan_chains.txt]
  set chains {}
  set chain ""
  set unparsed {}
  foreach line [split $chain_text "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) group (\d+) in (\S+) out (\S+) length (\d+)$} $line -> chain group in out length]} {
      if {[dict exists $chains $chain]} {
        lappend unparsed "chain $chain twice"
      }
      dict set chains $chain [dict create group $group in $in out $out length $length flops {}]
    } elseif {$chain ne "" && [regexp {^(\S+)$} $line -> flop]} {
      dict with chains $chain {
        lappend flops $flop
      }
    } else {
      lappend unparsed $line
    }
  }
  set flop_groups {}
  dict for {name entry} [dict get $clocks_data arrivals shift flops] {
    # The ring flops shift with group 1.
    regexp {^(.*)/[^/]+$} $name -> instance
    set group [lindex $entry 0]
    dict set flop_groups $instance [expr {$group eq "ring" ? 1 : $group}]
  }
  set bad_ports {}
  set bad_lengths {}
  set strangers {}
  set seen {}
  set twice 0
  set total 0
  set wrong_group 0
  dict for {chain entry} $chains {
    dict with entry {
      if {$group != $chain / 4 || $in ne "scan_in\[$chain\]" || $out ne "scan_out\[$chain\]" ||
          ![dict exists $ports $in] || [dict get $ports $in] ne "input" ||
          ![dict exists $ports $out] || [dict get $ports $out] ne "output"} {
        lappend bad_ports $chain
      }
      if {[llength $flops] != $length} {
        lappend bad_lengths "$chain ($length, [llength $flops] listed)"
      }
      incr total $length
      foreach flop $flops {
        if {![dict exists $scan_flops $flop]} {
          lappend strangers $flop
        }
        if {[dict exists $seen $flop]} {
          incr twice
        }
        dict set seen $flop 1
        if {![dict exists $flop_groups $flop] || [dict get $flop_groups $flop] ne $group} {
          incr wrong_group
        }
      }
    }
  }
  set numbers {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend numbers $chain
  }
  check [expr {[lsort -integer [dict keys $chains]] eq $numbers && [llength $unparsed] == 0 && [llength $bad_ports] == 0}] \
    "chains: [dict size $chains] chains from scan_in\[c\] to scan_out\[c\] in group c / 4, ports in the netlist,\
      [llength $bad_ports] wrong [lrange $bad_ports 0 3], [llength $unparsed] lines not understood [lrange $unparsed 0 1]"
  check [expr {[llength $bad_lengths] == 0 && $total == [dict size $scan_flops] && [llength $strangers] == 0 && $twice == 0}] \
    "chains: lengths add up to $total against [dict size $scan_flops] scan flops in the netlist,\
      [llength $bad_lengths] headers that disagree [lrange $bad_lengths 0 1], [llength $strangers] names not in the netlist,\
      $twice listed twice"
  check [expr {$total > 0 && $wrong_group == 0}] \
    "chains: every flop in the clock tree of its chain's group, $wrong_group not"

  # shift groups
  # The group file is written here from the clocks session. Offsets are
  # held to 1.0 ns within 0.1 ns at SS, as in scripts/check_clocks.tcl, and
  # must keep their order at the faster corners, where the delay line is
  # shorter.
  set group_file $views_dir/fre_scan_groups.txt
  proc summary {times} {
    return [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
  set summaries {}
  foreach setup {func shift capture} {
    set by_group {}
    dict for {name entry} [dict get $clocks_data arrivals $setup flops] {
      set group [lindex $entry 0]
      foreach corner $corners time [lrange $entry 1 end] {
        dict lappend by_group "$group $corner" $time
      }
    }
    foreach group {0 1 2 3 ring} {
      foreach corner $corners {
        if {![dict exists $by_group "$group $corner"]} {
          error "no $setup arrivals for group $group at $corner in the clocks session's data"
        }
        dict set summaries $setup $group $corner [summary [dict get $by_group "$group $corner"]]
      }
    }
  }
  if {!$check_only} {
    set handle [open $group_file w]
    puts $handle "# Shift groups of fre, generated by flow/views.tcl from [dict get $clocks_data netlist] and [dict get $clocks_data spef]."
    puts $handle "#"
    puts $handle "# A group line gives the chains, the flop count, the delay-line tap that clocks the group in"
    puts $handle "# shift (scan_clk itself for group 0), its cell count, the shift mux that the tap feeds and the"
    puts $handle "# group mux. An arrival line gives the late rising arrival of scan_clk at the flops' clock pins"
    puts $handle "# in shift at one corner (count, min, mean, max in ps, nominal delays, 20 ps slew at scan_clk),"
    puts $handle "# the arrival at the group mux output, and the mean's offset from the group before. The ring"
    puts $handle "# flops shift with group 1 through a short delay line of their own."
    puts $handle ""
    dict for {group entry} [dict get $clocks_data groups] {
      set chain_list [lsort -integer [dict keys [dict filter $chains script {chain data} {expr {[dict get $data group] == $group}}]]]
      puts $handle [format "group %s chains %s flops %d tap %s cells %d shift_mux %s group_mux %s" $group \
        [join $chain_list ,] [lindex [dict get $summaries shift $group ss] 0] [dict get $entry tap] \
        [dict get $entry cells] [dict get $entry shift_mux] [dict get $entry group_mux]]
    }
    puts $handle [format "ring flops %d tap %s group_mux u_clocking.u_ring_mux.u_mux" \
      [lindex [dict get $summaries shift ring ss] 0] [dict get $clocks_data ring_tap]]
    puts $handle ""
    foreach corner $corners {
      set index [lsearch $corners $corner]
      foreach group {0 1 2 3 ring} {
        lassign [dict get $summaries shift $group $corner] count low average high
        set mux [lindex [dict get $clocks_data arrivals shift muxes $group] $index]
        if {$group in {1 2 3}} {
          set offset [format %.1f [expr {$average - [lindex [dict get $summaries shift [expr {$group - 1}] $corner] 2]}]]
        } elseif {$group eq "ring"} {
          set offset [format "%.1f from group 1" [expr {$average - [lindex [dict get $summaries shift 1 $corner] 2]}]]
        } else {
          set offset -
        }
        puts $handle [format "arrival %-4s %s flops %d min %.1f mean %.1f max %.1f mux %.1f offset %s" \
          $group $corner $count $low $average $high $mux $offset]
      }
    }
    close $handle
  }

  # The group file is checked as the tester's program would read it.
  set group_lines {}
  set arrival_lines {}
  set unparsed {}
  foreach line [split [read_file $group_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^group (\d) chains (\S+) flops (\d+) tap (\S+) cells (\d+) shift_mux (\S+) group_mux (\S+)$} $line \
      -> group chain_list count tap cells shift_mux group_mux]} {
      dict set group_lines $group [dict create chains $chain_list flops $count tap $tap]
    } elseif {[regexp {^arrival (\S+)\s+(\S+) flops (\d+) min (\S+) mean (\S+) max (\S+) mux (\S+) offset (.*)$} $line \
      -> group corner count low average high mux offset]} {
      dict set arrival_lines $corner $group $average
    } elseif {[regexp {^ring flops (\d+) tap \S+ group_mux \S+$} $line -> count]} {
      set ring_flops $count
    } else {
      lappend unparsed $line
    }
  }
  set group_flops [expr {[info exists ring_flops] ? $ring_flops : 0}]
  dict for {group entry} $group_lines {
    incr group_flops [dict get $entry flops]
  }
  set group_ok [expr {[lsort [dict keys $group_lines]] eq {0 1 2 3} && [llength $unparsed] == 0 &&
    $group_flops == [dict size $scan_flops]}]
  dict for {group entry} $group_lines {
    set expected [expr {$group == 0 ? "scan_clk" : "u_clocking.u_scan_delay.g_tap\[$group\]"}]
    set chain_list [join [lmap chain {0 1 2 3} {expr {$group * 4 + $chain}}] ,]
    if {[dict get $entry tap] ne $expected || [dict get $entry chains] ne $chain_list} {
      set group_ok 0
    }
  }
  check $group_ok "groups: four shift groups, each with its tap and chains, $group_flops flops with the ring's,\
    [llength $unparsed] lines not understood"
  set offsets {}
  set offsets_ok [expr {[lsort [dict keys $arrival_lines]] eq [lsort $corners]}]
  foreach corner $corners {
    set row {}
    foreach group {1 2 3} {
      if {![dict exists $arrival_lines $corner $group] || ![dict exists $arrival_lines $corner [expr {$group - 1}]]} {
        set offsets_ok 0
        continue
      }
      set offset [expr {[dict get $arrival_lines $corner $group] - [dict get $arrival_lines $corner [expr {$group - 1}]]}]
      if {$offset <= 0 || ($corner eq "ss" && abs($offset - 1000.0) > 100.0)} {
        set offsets_ok 0
      }
      lappend row [format %.0f $offset]
    }
    lappend offsets "$corner [join $row ", "]"
  }
  check $offsets_ok "groups: shift offsets 0-1, 1-2, 2-3 (ps) [join $offsets "; "], 1000 +- 100 at ss"

  # tables for the integration notes
  set tables_file $report_dir/views_tables.rst
  set handle [open $tables_file w]
  puts $handle ".. Generated by flow/views.tcl from [dict get $clocks_data netlist] and [dict get $clocks_data spef]."
  puts $handle ""
  set rule "======== ======= ===== ====== ======= ====== ====== ======= ====== ====== ======= ======"
  puts $handle $rule
  puts $handle "Clock    Mode    Group SS min SS mean SS max TT min TT mean TT max FF min FF mean FF max"
  puts $handle $rule
  foreach {setup clock} {func core_clk func ring_clk shift scan_clk capture scan_clk} {
    set groups [expr {$clock eq "ring_clk" ? "ring" : ($clock eq "core_clk" ? {0 1 2 3} : {0 1 2 3 ring})}]
    foreach group $groups {
      set cells {}
      foreach corner $corners {
        lassign [dict get $summaries $setup $group $corner] count low average high
        lappend cells [format %.0f $low] [format %.0f $average] [format %.0f $high]
      }
      puts $handle [format "%-8s %-7s %-5s %6s %7s %6s %6s %7s %6s %6s %7s %6s" $clock $setup $group {*}$cells]
    }
  }
  puts $handle $rule
  puts $handle ""
  set rule "====== ==================== ======================== ========== =========="
  puts $handle $rule
  puts $handle "Corner Port                 Arc                      Block (ps) Model (ps)"
  puts $handle $rule
  foreach row $port_rows {
    lassign $row corner port arc block model
    puts $handle [format "%-6s %-20s %-24s %10.1f %10.1f" $corner $port $arc $block $model]
  }
  puts $handle $rule
  close $handle

  # report
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  set report_file $report_dir/views.rpt
  set report [open $report_file w]
  puts $report "Hand-off views of $build_dir/6_final.odb in $views_dir"
  puts $report ""
  if {$check_only} {
    puts $report "views checked again, not written"
  } else {
    puts $report [format "%-28s %10s" view "time (s)"]
    foreach entry $times {
      puts $report [format "%-28s %10.1f" {*}$entry]
    }
    puts $report [format "%-28s %10d" total [expr {[clock seconds] - $run_start}]]
  }
  puts $report ""
  foreach line $checks {
    puts $report $line
  }
  if {[llength $notes]} {
    puts $report ""
    puts $report "Warnings from the read-back, which fail no check:"
    foreach line $notes {
      puts $report "NOTE  $line"
    }
  }
  puts $report ""
  puts $report "Not checked here: the IR maps, which 'make views-ir' copies after 'make ir-final'."
  puts $report "Tables for the integration notes in $tables_file."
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
