# Writes the supply grid, macros and flops of a database for ir_drop.py
source [file join [file dirname [info script]] .. flow common.tcl]

read_database $::env(IR_DROP_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(IR_DROP_DUMP) w]
puts $out "units [$tech getDbUnitsPerMicron]"

# resistances
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING {puts $out "layer [$layer getName] [$layer getResistance]"}
    CUT {puts $out "cut [$layer getName] [$layer getResistance]"}
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# straps and vias
# Vias of one definition share their cut count, so each definition is
# counted once.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set via_name [$via getName]
      if {![info exists via_cuts($via_name)]} {
        set cuts 0
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            incr cuts
            set via_layer($via_name) [$layer getName]
          }
        }
        set via_cuts($via_name) $cuts
        set via_ends($via_name) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts $out "via $net_name [join $via_ends($via_name)] $via_layer($via_name) $via_cuts($via_name) $x $y"
    }
  }
}

# macros and their supply pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  puts $out "macro [string map {" " _} $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$orient eq "MY" || $orient eq "R180"} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient eq "MX" || $orient eq "R180"} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        puts $out [format "pin %s %s %s %d %d %d %d" [$net getName] [[$shape getTechLayer] getName] \
          [string map {" " _} $name] \
          [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
      }
    }
  }
}

# flops and the pins that their outputs drive
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  incr flops([$master getName])
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        incr loads([[[$sink getInst] getMaster] getName]/[[$sink getMTerm] getName])
      }
    }
  }
}
foreach master [lsort [array names flops]] {
  puts $out "flop $master $flops($master)"
}
foreach load [lsort [array names loads]] {
  puts $out "load [string map {/ " "} $load] $loads($load)"
}
close $out
