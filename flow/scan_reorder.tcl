# Scan chains of fre re-stitched by clock leaf, once the trees are built

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flop output or input port behind a net, back through buffers
proc scan_launch {net} {
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $bterm
        }
      }
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Chains as stitched in the database, in the form scan_stitch_chains returns
proc scan_trace_chains {} {
  set block [ord::get_db_block]
  set heads {}
  set next {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops $inst
    set launch [scan_launch [[$inst findITerm SI] getNet]]
    if {$launch eq "NULL"} {
      error "scan: nothing drives the SI of [$inst getName]"
    }
    if {[string match *dbBTerm $launch]} {
      if {![regexp {^scan_in\[(\d+)\]$} [scan_plain [$launch getName]] -> chain_index]} {
        error "scan: [$inst getName] shifts in from port [$launch getName]"
      }
      dict set heads $chain_index $inst
      continue
    }
    set from [$launch getInst]
    if {![string match SDFH* [[$from getMaster] getName]] || [[$launch getMTerm] getName] ne "QN"} {
      error "scan: [$inst getName] shifts in from [$from getName]"
    }
    if {[dict exists $next $from]} {
      error "scan: [$from getName] feeds two SI pins"
    }
    dict set next $from $inst
  }

  set chains {}
  set count 0
  for {set chain_index 0} {$chain_index < [dict size $heads]} {incr chain_index} {
    if {![dict exists $heads $chain_index]} {
      error "scan: no flop behind scan_in\[$chain_index\]"
    }
    set gate [$block findInst scan_out_and_$chain_index]
    if {$gate eq "NULL"} {
      error "scan: no scan_out_and_$chain_index"
    }
    set tail [scan_launch [[$gate findITerm B] getNet]]
    set flop [dict get $heads $chain_index]
    set chain [list $flop]
    while {[dict exists $next $flop]} {
      set flop [dict get $next $flop]
      lappend chain $flop
    }
    if {$tail eq "NULL" || [string match *dbBTerm $tail] || [$tail getInst] ne $flop} {
      error "scan: chain $chain_index does not end at scan_out_and_$chain_index"
    }
    lappend chains [list [expr {$chain_index / 4}] $chain]
    incr count [llength $chain]
  }
  if {$count != [llength $flops]} {
    error "scan: [expr {[llength $flops] - $count}] of [llength $flops] scan flops lie on no chain"
  }
  return $chains
}

# Ids of the points {id x y} on a short open path from one fixed place to
# another. Nearest neighbour leaves long jumps back to skipped points, and
# 2-opt alone keeps some of them, so moves of short runs follow.
proc scan_open_path {points from to} {
  set path {}
  set here $from
  while {[llength $points]} {
    set pick 0
    set pick_distance -1
    set index 0
    foreach point $points {
      set distance [scan_distance $here [lrange $point 1 2]]
      if {$pick_distance < 0 || $distance < $pick_distance} {
        set pick $index
        set pick_distance $distance
      }
      incr index
    }
    set here [lrange [lindex $points $pick] 1 2]
    lappend path [lindex $points $pick]
    set points [lreplace $points $pick $pick]
  }

  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0

    # 2-opt
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [expr {$i == 0 ? $from : [lrange [lindex $path $i-1] 1 2]}]
      set b [lrange [lindex $path $i] 1 2]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set c [lrange [lindex $path $j] 1 2]
        set d [expr {$j == $count - 1 ? $to : [lrange [lindex $path $j+1] 1 2]}]
        if {[scan_distance $a $c] + [scan_distance $b $d] < [scan_distance $a $b] + [scan_distance $c $d]} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set b [lrange [lindex $path $i] 1 2]
          set improved 1
        }
      }
    }

    # runs of one to three points moved elsewhere, either way round
    for {set length 1} {$length <= 3} {incr length} {
      for {set i 0} {$i + $length <= $count} {incr i} {
        set j [expr {$i + $length - 1}]
        set head [lrange [lindex $path $i] 1 2]
        set tail [lrange [lindex $path $j] 1 2]
        set before [expr {$i == 0 ? $from : [lrange [lindex $path $i-1] 1 2]}]
        set after [expr {$j == $count - 1 ? $to : [lrange [lindex $path $j+1] 1 2]}]
        set gain [expr {[scan_distance $before $head] + [scan_distance $tail $after] - [scan_distance $before $after]}]
        set run [lrange $path $i $j]
        set rest [lreplace $path $i $j]
        set best ""
        for {set k 0} {$k <= [llength $rest]} {incr k} {
          if {$k == $i} {
            continue
          }
          set p [expr {$k == 0 ? $from : [lrange [lindex $rest $k-1] 1 2]}]
          set q [expr {$k == [llength $rest] ? $to : [lrange [lindex $rest $k] 1 2]}]
          set edge [scan_distance $p $q]
          set forward [expr {[scan_distance $p $head] + [scan_distance $tail $q] - $edge}]
          set backward [expr {[scan_distance $p $tail] + [scan_distance $head $q] - $edge}]
          if {$best eq "" || min($forward, $backward) < [lindex $best 0]} {
            set best [list [expr {min($forward, $backward)}] $k [expr {$backward < $forward}]]
          }
        }
        if {$best ne "" && [lindex $best 0] < $gain} {
          lassign $best - k reverse
          if {$reverse} {
            set run [lreverse $run]
          }
          set path [linsert $rest $k {*}$run]
          set improved 1
        }
      }
    }
  }
  return [lmap point $path {lindex $point 0}]
}

proc scan_leaf {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc scan_mean_centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# The chain keeps its first and last flop, so the port hops and the
# scan_out gate stay as placed. The flops between are taken leaf by leaf, the
# leaves along a short path and the flops of each leaf along a short path
# towards the next leaf.
proc scan_leaf_order {chain} {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set start_leaf [scan_leaf $first]
  set end_leaf [scan_leaf $last]

  set leaves [dict create $start_leaf {}]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend leaves [scan_leaf $flop] $flop
  }
  # A chain whose ends share a leaf leaves that leaf once, after the first
  # flop, and the last flop follows on its own.
  if {![dict exists $leaves $end_leaf] || $end_leaf eq $start_leaf} {
    set end_leaf ""
    set end_centre [scan_centre $last]
  } else {
    set end_centre [scan_mean_centre [concat [dict get $leaves $end_leaf] [list $last]]]
  }

  set points {}
  dict for {leaf flops} $leaves {
    if {$leaf ne $start_leaf && $leaf ne $end_leaf} {
      lappend points [list $leaf {*}[scan_mean_centre $flops]]
    }
  }
  set start_centre [scan_mean_centre [concat [list $first] [dict get $leaves $start_leaf]]]
  set tour [concat [list $start_leaf] [scan_open_path $points $start_centre $end_centre]]
  if {$end_leaf ne ""} {
    lappend tour $end_leaf
  }

  set order [list $first]
  set here [scan_centre $first]
  set index 0
  foreach leaf $tour {
    incr index
    if {$index < [llength $tour]} {
      set target [scan_mean_centre [dict get $leaves [lindex $tour $index]]]
    } else {
      set target [scan_centre $last]
    }
    set points [lmap flop [dict get $leaves $leaf] {list $flop {*}[scan_centre $flop]}]
    lappend order {*}[scan_open_path $points $here $target]
    set here [scan_centre [lindex $order end]]
  }
  lappend order $last
  return $order
}

# hop count between leaves and wire in um, from QN pin to SI pin
proc scan_hop_figures {chains} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set crossings 0
  set wire 0
  foreach entry $chains {
    set chain [lindex $entry 1]
    foreach flop [lrange $chain 0 end-1] successor [lrange $chain 1 end] {
      if {[scan_leaf $flop] ne [scan_leaf $successor]} {
        incr crossings
      }
      lassign [[$flop findITerm QN] getAvgXY] - x y
      lassign [[$successor findITerm SI] getAvgXY] - to_x to_y
      incr wire [expr {abs($x - $to_x) + abs($y - $to_y)}]
    }
  }
  return [list $crossings [expr {double($wire) / $dbu}]]
}

proc scan_restitch {} {
  set chains [scan_trace_chains]
  lassign [scan_hop_figures $chains] crossings_before wire_before

  set restitched {}
  foreach entry $chains {
    lassign $entry group chain
    set order [scan_leaf_order $chain]
    if {[lsort $order] ne [lsort $chain] || [lindex $order 0] ne [lindex $chain 0] || [lindex $order end] ne [lindex $chain end]} {
      error "scan: re-stitch of chain [llength $restitched] lost a flop or an end"
    }
    if {[scan_first_stage [lindex $order end]]} {
      error "scan: chain [llength $restitched] ends on a synchronizer first stage"
    }

    # Each flop's successor takes over the net that fed the old successor's
    # SI, so a repair buffer on that net stays in use.
    set scan_net {}
    foreach flop [lrange $chain 0 end-1] successor [lrange $chain 1 end] {
      dict set scan_net $flop [[$successor findITerm SI] getNet]
    }
    foreach flop [lrange $order 0 end-1] successor [lrange $order 1 end] {
      set si [$successor findITerm SI]
      $si disconnect
      $si connect [dict get $scan_net $flop]
    }
    lappend restitched [list $group $order]
  }

  if {[scan_trace_chains] ne $restitched} {
    error "scan: the database does not follow the re-stitched order"
  }
  lassign [scan_hop_figures $restitched] crossings wire
  set hops [expr {[tcl::mathop::+ {*}[lmap entry $chains {llength [lindex $entry 1]}]] - [llength $chains]}]
  set ::scan_restitch_summary [format "scan re-stitch: %d of %d hops cross leaves, was %d, scan wire %.0f um, was %.0f um" \
    $crossings $hops $crossings_before $wire $wire_before]
  puts $::scan_restitch_summary
  return $restitched
}

# The header of scan_write_chains speaks of the placement stitch, so its first
# line is replaced.
proc scan_write_restitched {chains file_name} {
  scan_write_chains $chains $file_name
  set file [open $file_name]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set file [open $file_name w]
  puts $file "# Scan chains of fre, stitched by location after global placement and re-stitched"
  puts $file "# by clock leaf after clock tree synthesis, with the same flops and ends."
  puts $file [join [lrange $lines 1 end] "\n"]
  close $file
}
