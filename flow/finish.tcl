# Fill, supply connections and the final views
source [file join [file dirname [info script]] common.tcl]

set run_start [clock seconds]
set start_db $build_dir/6_eco_slew.odb
if {[info exists ::env(FINISH_DB)]} {
  set start_db $::env(FINISH_DB)
}
read_database $start_db

# fill
# Decap cells carry M1 shapes that could break spacing to the routed pins,
# so the rows take plain fillers only. The filler beside a cell must share
# its threshold implant, so every flavour is offered.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# The repairs mark the clock trees do-not-touch, and global_connect leaves
# such cells off the supply nets (1,864 tree cells on pass-3), so the marks
# are cleared first.
set untouched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr untouched
  }
}
puts "do-not-touch cleared on $untouched cells"
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins on no supply net after global_connect"
}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# The netlist leaves out the cells without logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# GDS
# Each standard cell takes its layout from the kit's GDS. A macro without a
# GDS in the platform stays a black box with the outline and pins of its LEF.
set gds_files [glob -nocomplain $platform_dir/gds/fakeram*.gds]
foreach vt {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) [file join $flow_dir .. scripts def2gds.py] \
  --def $build_dir/6_final.def \
  --lyt $platform_dir/KLayout/asap7.lyt \
  --lef {*}$lef_files \
  --gds {*}$gds_files \
  --black-box {fakeram_.*} \
  --top fre \
  --out $build_dir/6_final.gds >@stdout 2>@stderr

# picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 $build_dir/reports/final.png
set hide_supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.1 {*}$hide_supplies $build_dir/reports/final_signal.png
save_image -resolution 0.1 {*}$hide_supplies -display_option {Nets/Signal false} \
  $build_dir/reports/final_clock.png

puts "final views written in [expr {[clock seconds] - $run_start}] s"
