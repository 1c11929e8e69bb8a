# Power grid and bumps
source [file join [file dirname [info script]] common.tcl]

read_database $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# macro row extent
set macro_masters {}
set row_ly 1e9
set row_uy -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_ly [expr {min($row_ly, [$box yMin] / double($dbu))}]
    set row_uy [expr {max($row_uy, [$box yMax] / double($dbu))}]
    if {[lsearch $macro_masters [[$inst getMaster] getName]] < 0} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
}
set halo 2.0

# Horizontal straps come in three bands: south of the macro row, over it and
# north of it. A band starts at least half a pitch above the last strap of the
# band below it.
proc add_banded_straps {layer width spacing offset outer_pitch row_pitch} {
  global core_ly core_uy row_ly row_uy halo
  set pair [expr {2.0 * $width + $spacing}]
  set bands [list \
    [list $core_ly [expr {$row_ly - $halo}] $outer_pitch] \
    [list [expr {$row_ly - $halo}] [expr {$row_uy + $halo}] $row_pitch] \
    [list [expr {$row_uy + $halo}] $core_uy $outer_pitch]]
  set next [expr {$core_ly + $offset}]
  foreach band $bands {
    lassign $band low high pitch
    set first [expr {max($next, $low + $offset)}]
    set count [expr {int(floor(($high - $first - $pair) / $pitch)) + 1}]
    if {$count < 1} {
      continue
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset [expr {$first - $core_ly}] -number_of_straps $count
    set next [expr {$first + ($count - 1) * $pitch + $pitch / 2.0}]
  }
}

# core grid
# M6 is the only horizontal layer that signals can take across the macro row,
# so its straps there are half as dense as elsewhere. M8 is free of signals
# and is denser over the row instead. Straps of 1.6 um on M8 and M9 need 1 um
# to the next one, because they run in parallel for more than 1.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_banded_straps M6 0.288 0.096 0.513 5.4 10.8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
add_banded_straps M8 1.6 1.0 1.0 6.48 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0

# The deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm, and
# V8 arrays at the default pitch break the layout check, so both get their
# own cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps cross the macro's M4 supply pins, and the extra M7 and M9 straps
# over each macro carry its current up to the bumps.
define_pdn_grid -name macro -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macro -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid macro -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macro -layers {M7 M8}
add_pdn_connect -grid macro -layers {M8 M9} -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# M6 tracks over the macro row
# A track counts as taken when a minimum-width wire on it would come closer to
# a strap than the 72 nm that M6 needs beside a wide wire.
set m6 [[ord::get_db_tech] findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] track_origin track_count track_step
set wire_half [expr {[$m6 getWidth] / 2}]
set keep_out [expr {round(0.072 * $dbu)}]
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set row_tracks 0
set taken_tracks 0
for {set i 0} {$i < $track_count} {incr i} {
  set y [expr {$track_origin + $i * $track_step}]
  if {$y < $row_ly * $dbu || $y > $row_uy * $dbu} {
    continue
  }
  incr row_tracks
  foreach span $strap_spans {
    lassign $span low high
    if {$y + $wire_half + $keep_out > $low && $y - $wire_half - $keep_out < $high} {
      incr taken_tracks
      break
    }
  }
}
puts [format "M6 over the macro row (%.1f um): %d tracks, %d taken by straps, %d free" \
  [expr {$row_uy - $row_ly}] $row_tracks $taken_tracks [expr {$row_tracks - $taken_tracks}]]

write_db $build_dir/3_pdn.odb

# bumps
# One array on a 50 um pitch with VDD and VSS alternating, each bump a 16 um
# pad on M9 that feeds the straps of its rail under it. Where the array will
# sit over the block is not known yet, so the drop script takes the offset
# that gives the largest drop and writes the bump list for sign-off.
puts [exec /usr/bin/python3 [file join $flow_dir .. scripts ir_drop.py] --build-dir $build_dir \
  --threads [ord::thread_count] --place-bumps 2>@stderr]

# picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 $build_dir/reports/power_grid.png
