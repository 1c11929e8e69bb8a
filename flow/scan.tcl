# Scan insertion on the placement database of fre

# names as written in the RTL, without the escapes of the database
proc scan_plain {name} {
  return [string map {\\ ""} $name]
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# A net is tied low when a TIELO drives it, directly or through buffers.
proc scan_tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if {[string match TIELO* [$master getName]]} {
    return 1
  }
  if {[string match BUF* [$master getName]]} {
    return [scan_tied_low [[[$driver getInst] findITerm A] getNet]]
  }
  return 0
}

# Bank pipelines, conflict queues and command lane registers get LVT scan
# flops for the UPDATE and lane budgets, every other flop RVT, whatever
# flavour synthesis chose.
proc scan_flavour {name} {
  set plain [scan_plain $name]
  if {[regexp {^g_bank\[\d+\]\.u_(pipe|queue)\.} $plain] || [regexp {^u_cmd_xbar\.lane_} $plain]} {
    return L
  }
  return R
}

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  set flavour_changes 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        error "scan: [$inst getName] is a $master_name, not a DFFHQN"
      }
      continue
    }
    set name [$inst getName]
    set target [scan_flavour $name]
    if {$target ne $flavour} {
      incr flavour_changes
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$target]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Synthesis ties the test enable of its own clock gates low. In shift they
  # must pass the clock, so they take scan_en.
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable [$inst findITerm SE]
      if {[scan_tied_low [$enable getNet]]} {
        $enable connect $scan_enable
        incr gates
      }
    }
  }
  scan_sweep_ties
  puts "scan: $swapped flops swapped ($flavour_changes changed flavour), $gates clock gates on scan_en"
}

# tie cells and buffers left without loads
proc scan_sweep_ties {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [scan_output_net $inst]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# group clock nets, from the clock muxes of u_clocking
proc scan_group_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set plain [scan_plain [$inst getName]]
    if {[regexp {^u_clocking\.g_group\[(\d)\]\.u_group_mux\.u_mux$} $plain -> group]} {
      dict set nets $group [scan_output_net $inst]
    } elseif {[regexp {^u_clocking\.u_ring_mux\.u_mux$} $plain]} {
      dict set nets ring [scan_output_net $inst]
    }
  }
  if {[dict size $nets] != 5} {
    error "scan: found clock muxes for [dict keys $nets], expected groups 0 to 3 and ring"
  }
  return $nets
}

proc scan_flops_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* $master] && $pin eq "CLK"} {
    return [list $inst]
  }
  if {([string match ICG* $master] && $pin eq "CLK") || ([regexp {^(BUF|HB)} $master] && $pin eq "A")} {
    set flops {}
    foreach load [[scan_output_net $inst] getITerms] {
      if {[$load isInputSignal]} {
        lappend flops {*}[scan_flops_below $load]
      }
    }
    return $flops
  }
  return {}
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are the loads of the group nets: a flop, or a clock gate with every
# flop behind it. Ring flops count as group 1, and the clocking unit keeps
# its own flops.
proc scan_clock_units {nets} {
  set units {}
  foreach key [dict keys $nets] {
    foreach iterm [[dict get $nets $key] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set flops [scan_flops_below $iterm]
      if {![llength $flops]} {
        continue
      }
      set group [expr {$key eq "ring" ? 1 : $key}]
      set fixed [expr {$key eq "ring" || [string match u_clocking.* [scan_plain [[$iterm getInst] getName]]]}]
      set x 0.0
      foreach flop $flops {
        set x [expr {$x + [lindex [scan_centre $flop] 0]}]
      }
      lappend units [list [expr {$x / [llength $flops]}] $group $fixed $iterm $flops]
    }
  }
  return $units
}

proc scan_balance_groups {} {
  set nets [scan_group_nets]
  set units [scan_clock_units $nets]

  set total 0
  set count {0 0 0 0}
  set movable {}
  foreach unit $units {
    lassign $unit x group fixed iterm flops
    incr total [llength $flops]
    if {$fixed} {
      lset count $group [expr {[lindex $count $group] + [llength $flops]}]
    } else {
      lappend movable $unit
    }
  }
  set flop_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
    }
  }
  if {$flop_count != $total} {
    error "scan: [expr {$flop_count - $total}] of $flop_count scan flops are not clocked from a group net"
  }

  # Sweep west to east. A group closes when the next unit would take it
  # further past its share than it now stands below it.
  set group 0
  set closed 0
  set assigned {}
  foreach unit [lsort -real -index 0 $movable] {
    lassign $unit x home fixed iterm flops
    set size [llength $flops]
    while {$group < 3} {
      set share [expr {double($total - $closed) / (4 - $group)}]
      if {[lindex $count $group] + $size / 2.0 <= $share} {
        break
      }
      incr closed [lindex $count $group]
      incr group
    }
    lset count $group [expr {[lindex $count $group] + $size}]
    lappend assigned [list $x $group $home $size $iterm]
  }

  # A clock gate can leave a boundary dozens of flops off, so single flops
  # nearest each boundary then cross it until every group holds its share.
  set cumulative 0
  for {set group 0} {$group < 3} {incr group} {
    incr cumulative [lindex $count $group]
    set share [expr {round(($group + 1) * $total / 4.0)}]
    while {$cumulative != $share} {
      set from [expr {$cumulative > $share ? $group : $group + 1}]
      set to [expr {$cumulative > $share ? $group + 1 : $group}]
      set pick -1
      set index 0
      foreach entry $assigned {
        lassign $entry x entry_group home size
        if {$entry_group == $from && $size == 1 && ($pick < 0 || \
            ($from == $group ? $x > $pick_x : $x < $pick_x))} {
          set pick $index
          set pick_x $x
        }
        incr index
      }
      if {$pick < 0} {
        error "scan: no single flop left to move from group $from to group $to"
      }
      lset assigned $pick 1 $to
      lset count $from [expr {[lindex $count $from] - 1}]
      lset count $to [expr {[lindex $count $to] + 1}]
      incr cumulative [expr {$to == $group ? 1 : -1}]
    }
  }

  set moved 0
  foreach entry $assigned {
    lassign $entry x group home size iterm
    if {$group != $home} {
      $iterm connect [dict get $nets $group]
      incr moved $size
    }
  }
  puts "scan: group sizes $count, $moved flops moved to another group clock"
  return $count
}

# first stage of fre_sync, which must not end a chain
proc scan_first_stage {inst} {
  return [regexp {_sync\.([^.]+\.)*stage\[0\]} [scan_plain [$inst getName]]]
}

# Each group strip is cut into four sub-strips of equal flop count, one a
# chain. A chain climbs the west half of its sub-strip from the south edge
# and comes down the east half, so both ends are at the south pins.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set nets [scan_group_nets]
  set test_mode [scan_port_net test_mode]

  set members {}
  foreach unit [scan_clock_units $nets] {
    lassign $unit x group fixed iterm flops
    foreach flop $flops {
      dict lappend members $group [list $flop {*}[scan_centre $flop]]
    }
  }

  set chains {}
  for {set group 0} {$group < 4} {incr group} {
    set flops [lsort -integer -index 1 [dict get $members $group]]
    set start 0
    for {set part 0} {$part < 4} {incr part} {
      set size [expr {[llength $flops] / 4 + ($part < [llength $flops] % 4)}]
      set strip [lrange $flops $start [expr {$start + $size - 1}]]
      incr start $size
      set half [expr {($size + 1) / 2}]
      set order [concat \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
      set chain {}
      foreach entry $order {
        lappend chain [lindex $entry 0]
      }
      set last [expr {[llength $chain] - 1}]
      set index $last
      while {$index > 0 && [scan_first_stage [lindex $chain $index]]} {
        incr index -1
      }
      if {$index != $last} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
      }
      lappend chains [list $group $chain]
    }
  }

  set chain_index 0
  set link 0
  foreach entry $chains {
    lassign $entry group chain
    set net [scan_port_net scan_in\[$chain_index\]]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_$link]
        $qn connect $net
        incr link
      }
    }

    # scan_out is the AND of test_mode and the last QN, so it stays low in
    # the functional modes
    set bterm [$block findBTerm scan_out\[$chain_index\]]
    set port_net [$bterm getNet]
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
      }
    } else {
      set port_net [odb::dbNet_create $block scan_out\[$chain_index\]]
      $bterm connect $port_net
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_and_$chain_index]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $net
    [$gate findITerm Y] connect $port_net
    set location [[lindex $chain end] getLocation]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    incr chain_index
  }
  scan_sweep_ties

  set lengths {}
  foreach entry $chains {
    lappend lengths [llength [lindex $entry 1]]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: [llength $chains] chains, lengths $shortest to $longest"
  if {$longest - $shortest > 0.01 * $longest} {
    error "scan: chain lengths $shortest to $longest differ by more than 1%"
  }
  return $chains
}

proc scan_write_chains {chains file_name} {
  set file [open $file_name w]
  puts $file "# Scan chains of fre, stitched by location after global placement."
  puts $file "#"
  puts $file "# Each chain starts with a line"
  puts $file "#   chain C group G in scan_in\[C\] out scan_out\[C\] length N"
  puts $file "# followed by its N flop instance names, one a line, from scan_in to scan_out."
  puts $file "# Every flop is an SDFH, which has only QN, so each stage inverts: a bit"
  puts $file "# shifted in at scan_in\[C\] leaves scan_out\[C\] N shifts later, inverted when"
  puts $file "# N is odd. scan_out\[C\] is the AND of test_mode and the last QN. Chain C"
  puts $file "# shifts on the clock of group C / 4."
  set chain_index 0
  foreach entry $chains {
    lassign $entry group chain
    puts $file ""
    puts $file "chain $chain_index group $group in scan_in\[$chain_index\] out scan_out\[$chain_index\] length [llength $chain]"
    foreach flop $chain {
      puts $file [scan_plain [$flop getName]]
    }
    incr chain_index
  }
  close $file
}

# scan_en distribution
# The placer's slew repair buffers scan_en, whose ~9,650 loads span the die,
# along the net's Steiner tree: about 390 BUFx16f in chains some 40 deep
# (126 um2, 1.5 ns). Its loads switch only between shift and capture, so a
# clustered tree of small buffers serves: the loads are split by location
# into groups of at most 40, each group gets a BUFx4f at its centre, and the
# new buffers are grouped again (12, then 8) up to the port's own buffer.
# On signoff-9's placed database this gave 268 BUFx4f plus the few larger
# buffers that repair_design then puts at the top (93 um2 less, 0.6 ns
# instead of 1.5 ns).
proc scan_tree_buffers {port} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm $port] getNet]]
  set buffers {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend todo [[scan_tree_output $inst] getNet]
      }
    }
  }
  return $buffers
}

proc scan_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan tree: [$inst getName] has no output"
}

proc scan_tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan tree: [$inst getName] has no input"
}

# Splits {x y iterm} items into ceil(n / limit) groups of near equal size by
# cutting across the longer side of their box.
proc scan_tree_split {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set by_x [lsort -integer -index 0 $items]
  set by_y [lsort -integer -index 1 $items]
  set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
  set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
  set sorted [expr {$width >= $height ? $by_x : $by_y}]
  set cut [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [scan_tree_split [lrange $sorted $cut end] $limit]]
}

proc scan_tree_build {port buffer limits} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set buffers [scan_tree_buffers $port]
  if {![llength $buffers]} {
    error "scan tree: $port has no input buffer"
  }
  # The first buffer is the port's own, which stays; every buffer below it
  # goes, and its loads move to the port buffer's net.
  set root_net [[scan_tree_output [lindex $buffers 0]] getNet]
  foreach inst [lrange $buffers 1 end] {
    set net [[scan_tree_output $inst] getNet]
    [scan_tree_input $inst] disconnect
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set removed [expr {[llength $buffers] - 1}]
  set added 0
  set level 0
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  foreach limit $limits {
    set items {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $items] <= $limit} {
      break
    }
    set count 0
    foreach group [scan_tree_split $items $limit] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set name ${port}_tree_${level}_$count
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      $inst setLocation [expr {$sum_x / [llength $group] - $half_width}] \
        [expr {$sum_y / [llength $group] - $half_height}]
      $inst setPlacementStatus PLACED
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      [scan_tree_output $inst] connect $net
      [scan_tree_input $inst] connect $root_net
      incr count
    }
    puts "scan tree: $port level $level, $count $buffer over [llength $items] loads"
    incr added $count
    incr level
  }
  puts "scan tree: $port, $removed buffers taken out, $added put in"
  return [list $removed $added]
}
