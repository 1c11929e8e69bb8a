# Floorplan and scan targets of fre, checked on a database
set build_dir build/fre
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set odb $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set odb $::env(CHECK_DB)
}

set failures 0
set checks 0
proc report {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

if {![file exists $odb]} {
  puts "FAIL  $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts "checking $odb"

# outline and utilization
# The outline is the one fixed at RTL freeze. The routed block is held to 53%
# within one point, and a placed one, before the clock trees and hold
# buffers, to 51.2% within one point.
report [expr {abs($die_width - 231.768) < 0.001 && abs($die_height - 165.510) < 0.001}] \
  [format "die %.3f x %.3f um (231.768 x 165.510)" $die_width $die_height]
set aspect [expr {$die_width / $die_height}]
report [expr {abs($aspect - 1.4) <= 0.01}] [format "aspect %.4f (1.39 to 1.41)" $aspect]
set core_ok [expr {[$core xMin] - [$die xMin] == [$die yMax] - [$core yMax]
  && abs([$core dx] / double($dbu) - 229.608) < 0.001 && abs([$core dy] / double($dbu) - 163.350) < 0.001}]
report $core_ok [format "core %.3f x %.3f um (229.608 x 163.350), %.3f um inside the die" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {([$core xMin] - [$die xMin]) / double($dbu)}]]

set cell_area 0.0
set placed 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set is_placed [expr {$unplaced == 0}]
set has_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set has_tree 1
    break
  }
}
set target [expr {$has_tree ? 53.0 : 51.2}]
report [expr {abs($utilization - $target) <= 1.0}] \
  [format "utilization %.1f%% (%.1f%% within 1 point, %s)" $utilization $target \
    [expr {$has_tree ? "with clock trees" : "before clock trees"}]]
puts [format "      %d cells placed, %d not placed: %s" $placed $unplaced \
  [expr {$is_placed ? "placed database" : "floorplan"}]]

# macro row
report [expr {[llength $macros] == 8}] "[llength $macros] macros (8)"
set banked {}
foreach inst $macros {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    lappend banked [list $bank $inst]
  } else {
    report 0 "macro [$inst getName] belongs to no bank"
  }
}
set banked [lsort -integer -index 0 $banked]
report [expr {[join [lmap entry $banked {lindex $entry 0}] " "] eq "0 1 2 3 4 5 6 7"}] \
  "banks [join [lmap entry $banked {lindex $entry 0}] " "] (0 to 7, once each)"

set row_height 0
foreach row [$block getRows] {
  set row_height [[$row getSite] getHeight]
  break
}
set halo [expr {round(2.0 * $dbu)}]
set previous_x -1
set row_y ""
set macro_boxes {}
foreach entry $banked {
  lassign $entry bank inst
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  report [expr {$orient eq $expected}] "bank $bank orientation $orient ($expected)"
  report [expr {[$box xMin] > $previous_x}] \
    [format "bank %d at x %.3f um, east of the bank before it" $bank [expr {[$box xMin] / double($dbu)}]]
  set previous_x [$box xMin]
  if {$row_y eq ""} {
    set row_y [$box yMin]
  }
  report [expr {[$box yMin] == $row_y}] \
    [format "bank %d at y %.3f um, in the row" $bank [expr {[$box yMin] / double($dbu)}]]
  report [expr {$row_height > 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}] \
    "bank $bank on a cell row"
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "bank $bank fixed ([$inst getPlacementStatus])"
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Pairs face each other across a channel of about 16 um and their backs meet.
for {set pair 0} {$pair < 4 && [llength $banked] == 8} {incr pair} {
  set west [[lindex $banked [expr {2 * $pair}] 1] getBBox]
  set east [[lindex $banked [expr {2 * $pair + 1}] 1] getBBox]
  set channel [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
  report [expr {abs($channel - 16.0) <= 0.5}] \
    [format "channel of banks %d and %d %.3f um (16 within 0.5)" [expr {2 * $pair}] [expr {2 * $pair + 1}] $channel]
  if {$pair < 3} {
    set next [[lindex $banked [expr {2 * $pair + 2}] 1] getBBox]
    set gap [expr {([$next xMin] - [$east xMax]) / double($dbu)}]
    report [expr {$gap >= 0.0 && $gap <= 0.1}] \
      [format "backs of banks %d and %d %.3f um apart (0 to 0.1)" [expr {2 * $pair + 1}] [expr {2 * $pair + 2}] $gap]
  }
}
if {[llength $banked] == 8} {
  set row_middle [expr {($row_y + [[[lindex $banked 0 1] getBBox] yMax]) / 2.0}]
  set offset [expr {abs($row_middle - ([$core yMin] + [$core yMax]) / 2.0) / $dbu}]
  report [expr {$offset <= 0.05 * $die_height}] [format "row middle %.2f um from the core middle (5%% of the height)" $offset]
}

# halos
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo_box $macro_boxes {
    lassign $halo_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro or its 2 um halo [lrange $intruders 0 4]"

# pins by interface
# Link N owns a stretch of its edge above the stretch of link N + 1.
set mid_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set edge_misses {}
set layer_misses {}
set unknown {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend edge_misses "$name (not placed)"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  set direction [$layer getDirection]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
  if {[regexp {^(cmd|vrd)(\d)_} $name -> side link]} {
    set edge [expr {$side eq "cmd" ? "west" : "east"}]
    lappend link_y($side,$link) $y
  } elseif {[regexp {^ring_} $name]} {
    set edge north
  } elseif {[regexp {^(scan_|test_mode$|core_clk$|core_rst_n$)} $name]} {
    set edge south
  } else {
    lappend unknown $name
    continue
  }
  switch $edge {
    west {set on_edge [expr {[$shape xMin] == [$die xMin]}]}
    east {set on_edge [expr {[$shape xMax] == [$die xMax]}]}
    north {set on_edge [expr {[$shape yMax] == [$die yMax]}]}
    south {set on_edge [expr {[$shape yMin] == [$die yMin]}]}
  }
  if {!$on_edge} {
    lappend edge_misses "$name (not on the $edge edge)"
  }
  if {[regexp {^ring_in} $name] && $x >= $mid_x} {
    lappend edge_misses "$name (ring in belongs on the west half)"
  }
  if {[regexp {^ring_out} $name] && $x <= $mid_x} {
    lappend edge_misses "$name (ring out belongs on the east half)"
  }
  if {$name in {core_clk core_rst_n} && abs($x - $mid_x) > 0.05 * [$die dx]} {
    lappend edge_misses "$name (not at the south centre)"
  }
  set wanted [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {$direction ne $wanted || [$layer getRoutingLevel] > 7} {
    lappend layer_misses "$name on [$layer getName]"
  }
}
report [expr {[llength $unknown] == 0}] "[llength $unknown] ports of no known interface [lrange $unknown 0 4]"
report [expr {[llength $edge_misses] == 0}] "[llength $edge_misses] pins off their edge [lrange $edge_misses 0 4]"
report [expr {[llength $layer_misses] == 0}] \
  "[llength $layer_misses] pins on a layer unfit for their edge or above M7 [lrange $layer_misses 0 4]"
foreach side {cmd vrd} {
  for {set link 0} {$link < 4} {incr link} {
    if {![info exists link_y($side,$link)]} {
      report 0 "no ${side}${link} pins"
      continue
    }
    if {$link < 3 && [info exists link_y($side,[expr {$link + 1}])]} {
      set lowest [tcl::mathfunc::min {*}$link_y($side,$link)]
      set highest_next [tcl::mathfunc::max {*}$link_y($side,[expr {$link + 1}])]
      report [expr {$lowest > $highest_next}] "${side}${link} pins north of ${side}[expr {$link + 1}]"
    }
  }
}

# routing layers
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
report [expr {$min_layer >= 1 && $max_layer >= $min_layer && $max_layer <= 7}] \
  "signal routing on levels $min_layer to $max_layer (within M1 to M7)"

# scan chains
# Chain c belongs to clock group c / 4. A chain file gives each chain a line
# "chain C group G in scan_in[C] out scan_out[C] length N" followed by its N
# flops, one a line. The placement stage writes scan_chains.txt; the clock
# stage re-stitches the chains by clock leaf and writes 5_scan_chains.txt,
# which every later stage and check reads. On a database with clock trees
# that file is the one checked, and each of its chains must hold the same
# flops as the placement's chain of that number, with the same first and
# last flop, so that the port hops and the group stay as placed.
proc read_chain_file {file_name} {
  set handle [open $file_name]
  set chains {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s+group\s+(\d+)\s.*\mlength\s+(\d+)$} $line -> chain group length]} {
      lappend chains [list $chain $group $length {}]
    } elseif {[llength $chains] > 0} {
      set entry [lindex $chains end]
      lset chains end 3 [concat [lindex $entry 3] [list $line]]
    } else {
      error "$file_name: flop '$line' before the first chain line"
    }
  }
  close $handle
  return $chains
}

set place_chain_file $build_dir/scan_chains.txt
set chain_file [expr {$has_tree ? "$build_dir/5_scan_chains.txt" : $place_chain_file}]
if {[info exists ::env(CHAIN_FILE)]} {
  set chain_file $::env(CHAIN_FILE)
}
if {![file exists $chain_file]} {
  report [expr {!$is_placed}] \
    [expr {$is_placed ? "$chain_file is missing on a placed database" : "no chain file yet on a floorplan"}]
} else {
  set chains [read_chain_file $chain_file]
  puts "      chain file $chain_file"
  report [expr {[llength $chains] == 16}] "[llength $chains] chains in $chain_file (16)"
  if {[llength $chains] > 0} {
    set lengths [lmap entry $chains {lindex $entry 2}]
    set listed [lmap entry $chains {llength [lindex $entry 3]}]
    report [expr {$lengths eq $listed}] "every chain lists as many flops as its length"
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    report [expr {$longest - $mean <= 0.01 * $mean && $mean - $shortest <= 0.01 * $mean}] \
      [format "chain lengths %d to %d, mean %.1f (within 1%%)" $shortest $longest $mean]
    set indices [lsort -integer [lmap entry $chains {lindex $entry 0}]]
    report [expr {$indices eq {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}] "chain numbers 0 to 15, once each"
    set misgrouped {}
    foreach entry $chains {
      lassign $entry chain group
      incr per_group($group)
      if {$group != $chain / 4} {
        lappend misgrouped "$chain in $group"
      }
    }
    report [expr {[llength $misgrouped] == 0}] "every chain c in group c / 4 $misgrouped"
    report [expr {[lsort [array names per_group]] eq {0 1 2 3} &&
      [lsort -unique [lmap group [array names per_group] {set per_group($group)}]] eq 4}] \
      "four chains in each of the groups 0 to 3"

    # against the placement stitch
    if {$chain_file ne $place_chain_file} {
      if {![file exists $place_chain_file]} {
        report 0 "$place_chain_file is missing, so the re-stitched chains cannot be compared with it"
      } else {
        set placed_chains {}
        foreach entry [read_chain_file $place_chain_file] {
          dict set placed_chains [lindex $entry 0] $entry
        }
        set other_flops {}
        set other_ends {}
        set same_order 0
        foreach entry $chains {
          lassign $entry chain group length flops
          if {![dict exists $placed_chains $chain]} {
            lappend other_flops $chain
            continue
          }
          lassign [dict get $placed_chains $chain] - placed_group - placed_flops
          if {$group != $placed_group || [lsort $flops] ne [lsort $placed_flops]} {
            lappend other_flops $chain
          }
          if {[lindex $flops 0] ne [lindex $placed_flops 0] || [lindex $flops end] ne [lindex $placed_flops end]} {
            lappend other_ends $chain
          }
          if {$flops eq $placed_flops} {
            incr same_order
          }
        }
        report [expr {[llength $other_flops] == 0}] \
          "every chain keeps the group and the flops of the placement stitch $other_flops"
        report [expr {[llength $other_ends] == 0}] \
          "every chain keeps its first and last flop, so the port hops stay as placed $other_ends"
        puts "      $same_order of [llength $chains] chains in the placement's order"
      }
    }

    # against the database: each SI pin is fed from the QN of the flop before
    # it in the file, or from scan_in[c] for the first, through buffers only
    set flop_names {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flop_names [string map {\\ ""} [$inst getName]] $inst
      }
    }
    set wrong_links {}
    set linked 0
    foreach entry $chains {
      lassign $entry chain group length flops
      set previous "scan_in\[$chain\]"
      foreach name $flops {
        if {![dict exists $flop_names $name]} {
          lappend wrong_links "$name (no scan flop)"
          set previous $name
          continue
        }
        set net [[[dict get $flop_names $name] findITerm SI] getNet]
        set source ""
        for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
              set source [$bterm getName]
            }
            break
          }
          set driver_inst [$driver getInst]
          if {![regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} {
            set source [string map {\\ ""} [$driver_inst getName]]
            if {[[$driver getMTerm] getName] ne "QN"} {
              set source "$source/[[$driver getMTerm] getName]"
            }
            break
          }
          set net [[$driver_inst findITerm A] getNet]
        }
        if {$source ne $previous} {
          lappend wrong_links "$name from '$source'"
        } else {
          incr linked
        }
        set previous $name
      }
    }
    report [expr {[llength $wrong_links] == 0 && $linked == [dict size $flop_names]}] \
      "$linked of [dict size $flop_names] scan flops shift in from the flop or port before them in the file\
      [lrange $wrong_links 0 4]"
  }
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
