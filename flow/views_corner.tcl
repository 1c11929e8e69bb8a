# One view of the routed block, written in a session with one corner loaded

set ::env(CORNERS) $::env(VIEW_CORNER)
source [file join [file dirname [info script]] common.tcl]

set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set spef_file $::env(VIEW_SPEF)
set view $::env(VIEW)
set data_dir $build_dir/reports

proc write_data {name data} {
  set handle [open $::data_dir/$name w]
  puts $handle $data
  close $handle
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Only the outputs that drive nothing, such as the tree's dummy loads, may
# lack parasitics. Any other gap means the SPEF belongs to another database.
proc check_annotation {spef_file} {
  set dangling 0
  foreach inst [[ord::get_db_block] getInsts] {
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
}

proc read_parasitics {spef_file} {
  read_spef $spef_file
  check_annotation $spef_file
}

# clock arrivals and the netlist read back
# This session reads the netlist and parasitics as written to the views and
# times them at every corner, so it doubles as their read-back. Several
# corners are safe here, because no timing model is written.
if {$view eq "clocks"} {
  read_netlist $views_dir/fre.v
  foreach corner $corners {
    read_spef -corner $corner $views_dir/fre.spef
  }
  check_annotation $views_dir/fre.spef
  set ::clock_tree_built 1

  # tap and mux of each group
  proc driver {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [get_full_name [lindex $ports 0]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "[llength $drivers] drivers on the net of $pin_name"
    }
    return [get_full_name [lindex $drivers 0]]
  }

  set groups {}
  foreach group {0 1 2 3} {
    set group_mux "u_clocking.g_group\[$group\].u_group_mux.u_mux"
    set source [driver $group_mux/B1]
    if {$group == 0} {
      if {$source ne "scan_clk"} {
        error "group 0 mux takes $source, not scan_clk"
      }
      dict set groups $group [dict create tap scan_clk cells 0 shift_mux - group_mux $group_mux]
      continue
    }
    set shift_mux "u_clocking.g_shift\[$group\].u_shift_mux.u_mux"
    if {$source ne "$shift_mux/Y"} {
      error "group $group mux takes $source, not $shift_mux/Y"
    }
    set tap [driver $shift_mux/B1]
    if {![regexp {^u_clocking\.u_scan_delay\.g_tap\[(\d+)\]\.u_end_inv/Y$} $tap -> number] || $number != $group} {
      error "shift mux of group $group takes $tap, not the end of tap $group"
    }
    set cells [llength [get_cells "u_clocking.u_scan_delay.g_tap\[$group\].*"]]
    dict set groups $group [dict create tap "u_clocking.u_scan_delay.g_tap\[$group\]" cells $cells \
      shift_mux $shift_mux group_mux $group_mux]
  }
  set ring_tap [driver u_clocking.u_ring_mux.u_mux/B1]

  # group of every flop
  # Each flop belongs to the clock mux at the root of its tree, found by
  # walking back through the tree's buffers and clock gates. Any other cell
  # on the way stops the session, because its sense would be guessed.
  set roots {}
  foreach group {0 1 2 3} {
    dict set roots "u_clocking.g_group\[$group\].u_group_mux.u_mux/Y" $group
  }
  dict set roots u_clocking.u_ring_mux.u_mux/Y ring
  set net_group {}
  proc group_of {pin} {
    set path {}
    while 1 {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[dict exists $::net_group $net]} {
        set group [dict get $::net_group $net]
        break
      }
      lappend path $net
      set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        error "[llength $drivers] drivers on the clock net $net"
      }
      set driver [get_full_name [lindex $drivers 0]]
      if {[dict exists $::roots $driver]} {
        set group [dict get $::roots $driver]
        break
      }
      set cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
      regexp {^(.*)/[^/]+$} $driver -> inst
      if {[string match BUF* $cell]} {
        set pin [get_pins $inst/A]
      } elseif {[string match ICG* $cell]} {
        set pin [get_pins $inst/CLK]
      } else {
        error "$cell $inst on the clock net $net"
      }
    }
    foreach net $path {
      dict set ::net_group $net $group
    }
    return $group
  }

  set flops {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set flops [get_full_name $pin] [list $pin [group_of $pin]]
  }

  # Arrivals are nominal, without the OCV derates that the timing checks
  # apply, and each clock port gets the 20 ps slew of the timing models.
  # The clocks are defined at the ports alone. Generated clocks at the muxes
  # would name the group, but their source latency comes out the same at
  # every corner here.
  set_input_transition 20 [get_ports {core_clk ring_clk scan_clk}]

  # Late rising arrival by corner and clock. A pin can also see a clock as
  # data, from a gate's enable, and that arrives later, so the earliest late
  # arrival is the clock's own.
  proc rising_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set best {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        set time [$path arrival]
        if {![dict exists $best $corner $clock] || $time < [dict get $best $corner $clock]} {
          dict set best $corner $clock $time
        }
      }
    }
    $paths finish
    return $best
  }

  proc clock_times {setup pin clock} {
    set best [rising_arrivals $pin]
    set clocks [lsort -unique [concat {*}[lmap corner [dict keys $best] {dict keys [dict get $best $corner]}]]]
    if {$clocks ne [list $clock]} {
      error "$setup: [get_full_name $pin] sees the clocks [list $clocks], not $clock"
    }
    return [lmap corner $::corners {ps [dict get $best $corner $clock]}]
  }

  proc measure {setup clock_of} {
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    set found {}
    dict for {name entry} $::flops {
      lassign $entry pin group
      dict set found $name [list $group {*}[clock_times $setup $pin [dict get $clock_of $group]]]
    }
    set muxes {}
    dict for {root group} $::roots {
      dict set muxes $group [clock_times $setup [get_pins $root] [dict get $clock_of $group]]
    }
    return [dict create flops $found muxes $muxes]
  }

  # Every ICGx1 has its SE pin on test_mode or scan_en. With either held at
  # 1 the timer drops the gate's rising CLK to GCLK arc, so the test setups
  # hold the mux selects at their pins and leave both ports free, as
  # scripts/check_clocks.tcl does.
  proc select_pins {shift_input} {
    set pins {}
    foreach group {0 1 2 3} {
      lappend pins "u_clocking.g_group\[$group\].u_group_mux.u_mux/B2" 1 \
        "u_clocking.g_group\[$group\].u_group_mux.u_mux/A2" 0
    }
    lappend pins u_clocking.u_ring_mux.u_mux/B2 1 u_clocking.u_ring_mux.u_mux/A2 0
    foreach group {1 2 3} {
      set mux "u_clocking.g_shift\[$group\].u_shift_mux.u_mux"
      lappend pins $mux/$shift_input 1 $mux/[expr {$shift_input eq "B2" ? "A2" : "B2"}] 0
    }
    return $pins
  }

  set arrivals {}

  # func: core_clk and ring_clk
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
  dict set arrivals func [measure func {0 core_clk 1 core_clk 2 core_clk 3 core_clk ring ring_clk}]
  delete_clock [all_clocks]
  unset_case_analysis [get_ports {test_mode scan_en scan_clk}]

  # shift with each group on its tap, then capture with all on scan_clk
  create_clock -name scan_clk -period 4000 [get_ports scan_clk]
  set_case_analysis 0 [get_ports {core_clk ring_clk}]
  foreach {setup shift_input} {shift B2 capture A2} {
    set pins [select_pins $shift_input]
    foreach {pin value} $pins {
      set_case_analysis $value [get_pins $pin]
    }
    dict set arrivals $setup [measure $setup {0 scan_clk 1 scan_clk 2 scan_clk 3 scan_clk ring scan_clk}]
    foreach {pin value} $pins {
      unset_case_analysis [get_pins $pin]
    }
  }

  write_data views_clocks.data [dict create corners $corners groups $groups ring_tap $ring_tap \
    netlist $views_dir/fre.v spef $views_dir/fre.spef arrivals $arrivals]

  exit
}

# mode constraints read back
# Each resolved SDC goes into a mode of its own against the netlist view,
# and the warnings of each read are kept for the report.
if {$view eq "constraints"} {
  read_netlist $views_dir/fre.v
  set constraints {}
  foreach mode {func mbist shift capture} {
    tee -variable text -quiet [list read_sdc -mode $mode $views_dir/fre_$mode.sdc]
    set_mode $mode
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $text]
    dict set constraints $mode [dict create clocks $clocks warnings $warnings]
  }
  write_data views_constraints.data $constraints
  exit
}

read_database $build_dir/6_final.odb

# abstract
# The abstract blocks every layer that the block uses over its whole area,
# so the top sees the pins and a solid obstruction. The pins as placed are
# kept for the read-back of the abstract.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fre.lef
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]]
      }
    }
    dict set pins [$bterm getName] [dict create type [$bterm getSigType] boxes $boxes]
  }
  write_data views_pins.data [dict create die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {$value / $micron}}] pins $pins]
  exit
}

set ::clock_tree_built 1

# timing model
if {$view eq "model"} {
  read_sdc [file join $flow_dir sdc fre_views.sdc]
  set_propagated_clock [all_clocks]
  read_parasitics $spef_file
  write_timing_model -library_name fre_$corners -cell_name fre $views_dir/fre_$corners.lib

  # Timing of the block at a sample of ports, under the same constraints,
  # for the comparison with the model. An input gets its latest and
  # earliest arrival and the worst setup and hold slack from it, an output
  # its latest arrival by edge. The model leaves out the OCV derates, so
  # they are removed here too.
  set inputs {cmd0_valid {cmd1_data[0]} {cmd2_data[27]} {cmd3_data[55]} vrd0_credit vrd3_credit
    ring_in_valid {ring_in_data[16]} {ring_in_data[47]}}
  set outputs {cmd0_credit cmd3_credit vrd0_valid {vrd1_data[0]} {vrd2_data[23]} {vrd3_data[39]}
    ring_out_valid {ring_out_data[0]} {ring_out_data[47]}}
  proc arrival {port} {
    tee -variable text -quiet [list report_arrival [get_ports $port]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> clock \
      rise_early rise_late fall_early fall_late]} {
      error "no arrival at $port: $text"
    }
    return [dict create clock $clock rise_early $rise_early rise_late $rise_late \
      fall_early $fall_early fall_late $fall_late]
  }
  unset_timing_derate
  sta::worst_slack_cmd max
  set ports {}
  foreach port $inputs {
    set entry [arrival $port]
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] 0]
      if {$path_end eq ""} {
        error "no $side path from $port"
      }
      dict set entry slack_$side [ps [$path_end slack]]
      dict set entry period [ps [[$path_end target_clk] period]]
    }
    dict set ports $port [dict merge [dict create direction input] $entry]
  }
  foreach port $outputs {
    dict set ports $port [dict merge [dict create direction output] [arrival $port]]
  }
  set sdc [read_file [file join $flow_dir sdc fre_views.sdc]]
  if {![regexp -line {^set_clock_uncertainty -setup (\S+) } $sdc -> setup_margin] ||
      ![regexp -line {^set_clock_uncertainty -hold (\S+) } $sdc -> hold_margin] ||
      ![regexp -line {^set_load (\S+) \[all_outputs\]} $sdc -> load]} {
    error "no uncertainty or load in fre_views.sdc"
  }
  write_data views_ports_$corners.data [dict create corner $corners ports $ports \
    setup_uncertainty $setup_margin hold_uncertainty $hold_margin load $load]
  exit
}

# constraints of one mode
# The port budgets take the register nearest the mean clock arrival, so the
# extracted parasitics are read before the constraints.
read_parasitics $spef_file
read_sdc [file join $flow_dir sdc fre_$view.sdc]
write_sdc -no_timestamp $views_dir/fre_$view.sdc
