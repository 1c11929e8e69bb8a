# One view of the routed block, written in a session with one corner loaded

set ::env(CORNERS) $::env(VIEW_CORNER)
source [file join [file dirname [info script]] common.tcl]

set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set spef_file $::env(VIEW_SPEF)
set view $::env(VIEW)

read_database $build_dir/6_final.odb

# abstract
# The abstract blocks every layer that the block uses over its whole area,
# so the top sees the pins and a solid obstruction.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fre.lef
  exit
}

# Only the outputs that drive nothing, such as the tree's dummy loads, may
# lack parasitics. Any other gap means the SPEF belongs to another database.
proc read_parasitics {spef_file} {
  read_spef $spef_file
  set dangling 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        incr dangling
      }
    }
  }
  tee -variable text -quiet report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation counts in: $text"
  }
  if {$unannotated > $dangling || $partial > 0} {
    error "$unannotated drivers lack parasitics and $partial have them in part in $spef_file,\
      against $dangling outputs that drive nothing"
  }
}

set ::clock_tree_built 1

# timing model
if {$view eq "model"} {
  read_sdc [file join $flow_dir sdc fre_views.sdc]
  set_propagated_clock [all_clocks]
  read_parasitics $spef_file
  write_timing_model -library_name fre_$corners -cell_name fre $views_dir/fre_$corners.lib
  exit
}

# constraints of one mode
# The port budgets take the register nearest the mean clock arrival, so the
# extracted parasitics are read before the constraints.
read_parasitics $spef_file
read_sdc [file join $flow_dir sdc fre_$view.sdc]
write_sdc -no_timestamp $views_dir/fre_$view.sdc
