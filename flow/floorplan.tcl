# Floorplan: die, macro row, pins and taps
source [file join [file dirname [info script]] common.tcl]

read_netlist $build_dir/1_synth.v
read_sdc [file join $flow_dir sdc fre_flow.sdc]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die size
# The outline was fixed at RTL freeze for 53% at the measured routed area,
# so it stays put whatever the netlist or the repairs add.
set margin [expr {4 * $row_height}]
set site_count 4252
set row_count 605
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.4f" \
  $core_width $core_height $row_count $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "netlist utilization %.1f%% (%.1f um2 cells, %.1f um2 in %d macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $cell_area $macro_area [llength $macros]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro row
# Banks pair up across a channel: even banks are mirrored so that their pins
# face east, odd banks face west, and the backs of neighbouring pairs meet.
# The channel and the pair pitch are whole sites, so every channel holds whole
# rows between the halos. That leaves 36 nm between the backs of two pairs.
if {[llength $macros] != 8} {
  error "expected 8 macros, found [llength $macros]"
}
set banked {}
foreach inst $macros {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] is not inside a bank"
  }
  lappend banked [list $bank $inst]
}
set banked [lsort -integer -index 0 $banked]

set halo 2.0
set macro_master [[lindex $banked 0 1] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel_sites [expr {round((16.0 - 2.0 * $halo) / $site_width)}]
set channel [expr {$channel_sites * $site_width + 2.0 * $halo}]
set pair_pitch [expr {ceil((2.0 * $macro_width + $channel) / $site_width) * $site_width}]
set row_width [expr {4.0 * $pair_pitch - ($pair_pitch - 2.0 * $macro_width - $channel)}]

# The west band holds the command buffers and lanes (about 1,600 flops) and
# the east band the eight verdict buffers and the output stage (about 2,200),
# so the west band gets 42% of the width that the row leaves.
set west_share 0.42
set spare [expr {$core_width - $row_width}]
set row_x [expr {$margin + $west_share * $spare}]
set channel_edge [expr {$row_x + $macro_width + $halo - $margin}]
set row_x [expr {$margin + round($channel_edge / $site_width) * $site_width - $macro_width - $halo}]

# The row sits on a cell row near the middle whose height also puts the
# macro's M4 pins on M4 tracks, so place_macro does not move it off the rows.
set track_grid [$block findTrackGrid [$tech findLayer M4]]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set track_step [lindex [$track_grid getGridPatternY 0] 2]
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre_row [expr {round(($core_height - $macro_height) / 2.0 / $row_height)}]
set row_y ""
for {set step 0} {$step < 16 && $row_y eq ""} {incr step} {
  set row [expr {$centre_row + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
  set y_dbu [expr {round(($margin + $row * $row_height) * $dbu)}]
  if {($y_dbu + $pin_centre - $track_origin) % $track_step == 0} {
    set row_y [expr {$margin + $row * $row_height}]
  }
}
if {$row_y eq ""} {
  error "no cell row near the middle puts the macro pins on M4 tracks"
}

foreach entry $banked {
  lassign $entry bank inst
  set pair [expr {$bank / 2}]
  if {$bank % 2 == 0} {
    set x [expr {$row_x + $pair * $pair_pitch}]
    set orient MY
  } else {
    set x [expr {$row_x + $pair * $pair_pitch + $macro_width + $channel}]
    set orient R0
  }
  set x [expr {round($x * $dbu) / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "bank %d %-28s %s at %.3f %.3f" $bank [$inst getName] $orient $x $row_y]
}
puts [format "channel %.3f um, pair pitch %.3f um, west band %.3f um, east band %.3f um" \
  $channel $pair_pitch [expr {$row_x - $margin}] \
  [expr {$margin + $core_width - $row_x - $row_width}]]

# pins
# Pins are spread evenly over a stretch of their edge in the order given, on
# the tracks of their layer: M4 on the west and east edges, M5 on the north
# and south. The first pin of a list goes to the north or the west end.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge eq "west" || $edge eq "east"} {
    set layer M4
    set pattern [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0]
  } else {
    set layer M5
    set pattern [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0]
  }
  lassign $pattern origin count step
  set count [llength $names]
  set spacing [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    if {$edge eq "west" || $edge eq "east"} {
      set along [expr {$to - ($i + 0.5) * $spacing}]
    } else {
      set along [expr {$from + ($i + 0.5) * $spacing}]
    }
    set along_dbu [expr {$origin + round(($along * $dbu - $origin) / $step) * $step}]
    set along [expr {double($along_dbu) / $dbu}]
    switch $edge {
      west {set location [list 0.042 $along]; set size {0.084 0.024}}
      east {set location [list [expr {[$die xMax] / double($dbu) - 0.042}] $along]; set size {0.084 0.024}}
      south {set location [list $along 0.042]; set size {0.024 0.084}}
      north {set location [list $along [expr {[$die yMax] / double($dbu) - 0.042}]]; set size {0.024 0.084}}
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -placed_status
  }
}

# Each link takes a quarter of its edge, link 0 at the north.
set die_mid [expr {$die_width / 2.0}]
set quarter [expr {$die_height / 4.0}]
for {set link 0} {$link < 4} {incr link} {
  set top [expr {$die_height - $link * $quarter - 1.0}]
  set bottom [expr {$die_height - ($link + 1) * $quarter + 1.0}]
  spread_pins [port_names [list cmd${link}_valid cmd${link}_data* cmd${link}_credit]] west $bottom $top
  spread_pins [port_names [list vrd${link}_valid vrd${link}_data* vrd${link}_credit]] east $bottom $top
}

spread_pins [port_names {ring_in_valid ring_in_data*}] north 1.0 [expr {$die_mid - 2.0}]
spread_pins [port_names {ring_clk ring_rst_n}] north [expr {$die_mid - 2.0}] [expr {$die_mid + 2.0}]
spread_pins [port_names {ring_out_valid ring_out_data*}] north [expr {$die_mid + 2.0}] [expr {$die_width - 1.0}]

# Scan chain c runs in clock group c / 4, and the groups follow the floorplan
# from west to east, so each group's chain ends share a quarter of the south
# edge. The clocks, resets and test controls sit at the centre.
spread_pins [port_names {scan_en core_rst_n core_clk scan_clk test_mode}] south \
  [expr {$die_mid - 2.0}] [expr {$die_mid + 2.0}]
set group_width [expr {$die_width / 4.0}]
for {set group 0} {$group < 4} {incr group} {
  set left [expr {max(1.0, $group * $group_width)}]
  set right [expr {min($die_width - 1.0, ($group + 1) * $group_width)}]
  if {$group == 1} {
    set right [expr {$die_mid - 2.0}]
  } elseif {$group == 2} {
    set left [expr {$die_mid + 2.0}]
  }
  set chain_ports {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
  }
  spread_pins [port_names $chain_ports] south $left $right
}

# taps
# TAPCELL serves as the end cap too, so every row segment beside a macro halo
# starts and ends with one.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

report_design_area
write_db $build_dir/2_floorplan.odb

# picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 $build_dir/reports/floorplan.png
