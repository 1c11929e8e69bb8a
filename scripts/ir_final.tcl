# Static drop of the routed fre grid in one mode, with OpenROAD's solver
source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(IR_MODE)
set work $::env(IR_WORK)
set supply 0.7

read_database $::env(IR_ODB)

# M8 and M9 at the extraction rules' resistance, the same rules that
# extracted the SPEF, in place of the flow's rounded 1.0e-2.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.47E-01
set tech [ord::get_db_tech]
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  puts [format "IR SHEET %s %.4f ohm/sq" $layer [[$tech findLayer $layer] getResistance]]
}

read_sdc [file join $flow_dir sdc fre_$mode.sdc]
read_spef $::env(IR_SPEF)

# Every driven net must take its wire from the SPEF, or the SPEF belongs to
# another database. Outputs that drive no net (dummy clock loads) are only
# counted.
report_parasitic_annotation -report_unannotated > $work/${mode}_parasitics.txt
set missing 0
set open_outputs 0
set report [open $work/${mode}_parasitics.txt]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"
      || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr open_outputs
  } else {
    incr missing
  }
}
close $report
puts "IR PARASITICS missing $missing open $open_outputs"

# activity from the simulation window
read_vcd -scope $::env(IR_SCOPE) $work/$mode.vcd
report_activity_annotation

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set out [open $work/${mode}_layout.txt w]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Every supply point must be on M9, the top layer of both nets, or the bump
# list belongs to another grid.
foreach net_name {VDD VSS} {
  set top 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  puts $out "top $net_name [[$tech findRoutingLayer $top] getName]"
}

# power of every cell at TT
report_power -digits 4 > $work/${mode}_power.rpt
set scene [sta::cmd_scene]
set instance_file [open $work/${mode}_instances.tsv w]
puts $instance_file "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set cells {}
set macros {}
set logic_watts 0.0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    lappend macros [$db_inst getName]
    set box [$db_inst getBBox]
    puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set powers [sta::instance_power $inst $scene]
  puts $instance_file "[string map {\\ ""} [$db_inst getName]]\t[join $powers \t]"
  set watts [lindex $powers 3]
  if {$watts > 0.0} {
    lappend cells [$db_inst getName] $watts
    set logic_watts [expr {$logic_watts + $watts}]
  }
}
close $out
close $instance_file
puts [format "IR LOGIC %.3f mW in %d cells, and %d macros" [expr {$logic_watts * 1e3}] \
  [expr {[llength $cells] / 2}] [llength $macros]]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# One case is the logic times a factor and a fixed power per macro, solved
# on both rails. The instance voltages feed the maps. Every solve builds its
# network anew, because with -allow_reuse the solver hands back the previous
# solution after the powers have changed.
proc solve_case {name logic_scale macro_watts} {
  global cells macros work
  foreach {inst watts} $cells {
    set_pdnsim_inst_power -inst $inst -power [expr {$watts * $logic_scale}]
  }
  foreach inst $macros {
    set_pdnsim_inst_power -inst $inst -power $macro_watts
  }
  puts [format "IR CASE %s logic x%.4f macros %.4f mW" $name $logic_scale [expr {$macro_watts * 1e3}]]
  foreach net {VDD VSS} {
    puts "IR SOLVE $name $net"
    analyze_power_grid -net $net -vsrc $work/$net.src \
      -voltage_file $work/${name}_$net.csv -error_file $work/${name}_$net.err
  }
}

if {$mode eq "func"} {
  solve_case func $::env(IR_FUNC_SCALE) [expr {$::env(IR_FUNC_SCALE) * $::env(IR_FUNC_MACRO_MW) * 1e-3}]
  # The same powers at half, which the report holds against the full case
  # to show that the difference against the zero-load case is linear.
  solve_case func_half [expr {$::env(IR_FUNC_SCALE) / 2.0}] \
    [expr {$::env(IR_FUNC_SCALE) * $::env(IR_FUNC_MACRO_MW) * 0.5e-3}]
  if {[info exists ::env(IR_COMPARE_MW)]} {
    lassign $::env(IR_COMPARE_MW) total macro_total
    set scale [expr {($total - $macro_total) * 1e-3 / $logic_watts}]
    solve_case compare $scale [expr {$macro_total * 1e-3 / [llength $macros]}]
  }
} else {
  solve_case shift 1.0 [expr {$::env(IR_SHIFT_MACRO_MW) * 1e-3}]
}

# zero load
# analyze_power_grid adds the power that it computes itself from the loaded
# activity (every cell and macro at 1.0 times, 51.6 mW in func on route-4)
# to the powers set above: with every set power at about 1e-15 W it solves
# the same drop as with none set, and each further 29 mW of set logic power
# adds the same drop (run ir-floor-1). The solve is linear, so the drop of
# the set powers alone is each node's voltage against this case, and the
# report takes that difference.
solve_case ${mode}_floor 1e-12 1e-15
puts "IR DONE $mode"
