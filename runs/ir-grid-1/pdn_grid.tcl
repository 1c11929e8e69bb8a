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
if {$::extra_m5 eq "all"} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
} else {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  # extra M5 pairs halfway between the core ones, over the channels and end bands of the macro row
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set spans [list [list $core_lx [expr {[lindex $edges 0 0] - $halo}]]]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set a [expr {[lindex $edges $i 1] + $halo}]
    set b [expr {[lindex $edges [expr {$i + 1}] 0] - $halo}]
    if {$b - $a > 1.0} { lappend spans [list $a $b] }
  }
  lappend spans [list [expr {[lindex $edges end 1] + $halo}] $core_ux]
  foreach span $spans {
    lassign $span a b
    set k [expr {int(ceil(($a - $core_lx - 3.0) / 5.4))}]
    set first [expr {3.0 + $k * 5.4}]
    set count [expr {int(floor(($b - $core_lx - 0.312 - $first) / 5.4)) + 1}]
    puts [format "channel M5 %.3f..%.3f: %d extra pairs from %.3f" $a $b $count [expr {$core_lx + $first}]]
    if {$count > 0} {
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $first -number_of_straps $count
    }
  }
}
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
