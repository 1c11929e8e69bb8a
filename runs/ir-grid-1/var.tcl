# one variant of the drop (dev only): env DB, VAR = base | layer name | vias, SRC dir
source /work/main/flow/common.tcl
read_database $::env(DB)
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.47E-01
read_sdc /work/main/flow/sdc/fre_func.sdc
if {[info exists ::env(WITH_SPEF)]} { read_spef /var/cache/fre-build/route2/6_route.spef }
if {[info exists ::env(WITH_VCD)]} { read_vcd -scope fre_tb/dut /var/cache/fre-build/ir_dev/ir/func.vcd }
set tech [ord::get_db_tech]
foreach l {M1 M2 M5 M6 M7 M8 M9 V1 V4} { puts "SHEET $l [[$tech findLayer $l] getResistance]" }
set var $::env(VAR)
array set wire_r {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02 M8 8.44656E-03 M9 8.89465E-03}
array set via_r {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
if {$var eq "vias"} {
  foreach v [array names via_r] { set_layer_rc -via $v -resistance [expr {$via_r($v)*0.5}] }
} elseif {[info exists via_r($var)]} {
  set_layer_rc -via $var -resistance [expr {$via_r($var)*0.5}]
} elseif {$var ne "base"} {
  set_layer_rc -layer $var -resistance [expr {$wire_r($var)*0.5}] -capacitance 1.5E-01
}
foreach l {M1 M5 M8 V1 V4} { puts "SHEET $l [[$tech findLayer $l] getResistance]" }
set block [ord::get_db_block]
set f [open $::env(POWER)]
set n 0
array set pw {}
while {[gets $f line] >= 0} {
  set i [string last " " $line]
  set pw([string range $line 0 [expr {$i-1}]]) [string range $line [expr {$i+1}] end]
}
close $f
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst $name -power [expr {7.5e-3 * ([info exists ::env(SCALE)] ? $::env(SCALE) : 1.0)}]
  } elseif {[info exists pw($name)]} {
    set_pdnsim_inst_power -inst $name -power [expr {$pw($name) * [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.0}]}]; incr n
  } else {
    set_pdnsim_inst_power -inst $name -power [expr {[info exists ::env(ZERO)] ? $::env(ZERO) : 0.0}]
  }
}
puts "VAR $var powered $n"
set_pdnsim_net_voltage -net VDD -voltage [expr {[info exists ::env(VDDV)] ? $::env(VDDV) : 0.7}]
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(SRC)/$net.src -voltage_file $::env(OUT)_$net.csv
  puts "VARDONE $var $net"
}
