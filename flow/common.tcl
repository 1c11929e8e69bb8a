# ASAP7 setup shared by every OpenROAD stage of fre

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set build_dir build/fre
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports

# technology and cells
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]

# Liberty by corner
# The FF corner names the dated SIMPLE file that the platform uses, because a
# newer RVT copy sits beside it.
set lib_dir $platform_dir/lib/NLDM
foreach corner {ss tt ff} {
  set corner_tag [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram_256x128.lib
  set lib_files($corner) $files
}

# Physical stages time the SS corner alone. A list in CORNERS loads several,
# the first being the default.
set corners ss
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] == 1} {
  foreach file $lib_files($corners) {
    read_liberty $file
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $lib_files($corner) {
      read_liberty -corner $corner $file
    }
  }
}

# Signals stay on M2 to M7, because M1 holds the cell pins and rails and the
# layers above M7 carry only the grid and the bumps.
set signal_layers M2-M7
set clock_layers M4-M7

# wire and via resistance
# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis. We give them the sign-off value of 0.01 kohm/um at minimum width
# (0.4 ohm a square), a little above the extraction rules.
proc apply_settings {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47E-01
  set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47E-01
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

proc read_netlist {netlist} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_verilog $netlist
  link_design fre
  apply_settings
}

proc read_database {odb} {
  read_db $odb
  apply_settings
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
