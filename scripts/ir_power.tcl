# Power of every instance at TT on a routed database, for ir_drop.py --final
source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(IR_POWER_MODE)
read_database $::env(IR_POWER_DB)
read_sdc [file join $flow_dir sdc fre_$mode.sdc]
read_spef $::env(IR_POWER_SPEF)
set out [open $::env(IR_POWER_OUT) w]

# parasitics
# Every driven net must take its wire from the SPEF, or the SPEF belongs to
# another database. Outputs that drive no net (dummy clock loads) are only
# counted.
report_parasitic_annotation -report_unannotated > $::env(IR_POWER_OUT).parasitics
set missing 0
set open_outputs 0
set report [open $::env(IR_POWER_OUT).parasitics]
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
file delete $::env(IR_POWER_OUT).parasitics
puts $out "parasitics $missing $open_outputs"

# activity
# Activity is given as a density against the master clock's period, because
# generated clocks have no period until timing is updated.
if {$mode eq "func"} {
  set period [get_property [get_clocks core_clk] period]
  set_power_activity -global -density [expr {$::env(IR_POWER_ACTIVITY) / $period}]
} else {
  # The tester holds the functional inputs. The chains drive the macro
  # enables at random, so the read data is taken to toggle like a flop.
  set period [get_property [get_clocks scan_clk] period]
  set toggle [expr {1.0 / $period}]
  set_power_activity -input -density 0
  set_power_activity -input_ports [get_ports scan_in*] -density $toggle
  set_power_activity -pins [all_registers -edge_triggered -output_pins] -density $toggle
}

# design totals and every instance
report_power -digits 4 > $::env(IR_POWER_OUT).design
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock] || $watts <= 0.0} {
    continue
  }
  set box [$db_inst getBBox]
  puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $watts"
}
close $out
