# Grid variant on pass-3's clock database, solved with route-2's cell powers (dev only)
# env VARIANT: base | chan (M5 interleaved in the channels and end bands) | all (M5 at 2.7 everywhere)
source /work/main/flow/common.tcl
read_database p3_cts.odb
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.47E-01
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set variant $::env(VARIANT)
if {$variant ne "base"} {
  foreach net {VDD VSS} {
    foreach sw [[$block findNet $net] getSWires] { odb::dbSWire_destroy $sw }
  }
  set ::extra_m5 $variant
  set core [$block getCoreArea]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]
  source /var/cache/fre-build/ir_grid/pdn_grid.tcl
}
read_sdc /work/main/flow/sdc/fre_func.sdc
set f [open inst_power.txt]
array set pw {}
while {[gets $f line] >= 0} {
  set i [string last " " $line]
  set pw([string range $line 0 [expr {$i-1}]]) [string range $line [expr {$i+1}] end]
}
close $f
set n 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst $name -power 7.5e-3
  } elseif {[info exists pw($name)]} {
    set_pdnsim_inst_power -inst $name -power $pw($name); incr n
  } else {
    set_pdnsim_inst_power -inst $name -power 0.0
  }
}
puts "VARIANT $variant powered $n"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc src_p3/$net.src -voltage_file out/g_${variant}_$net.csv
  puts "GRIDDONE $variant $net"
}
