# Hold at FF from global-route parasitics against extracted ones, by endpoint

set ::env(CORNERS) ff
source [file join [file dirname [info script]] .. flow common.tcl]

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set odb $build_dir/6_route.odb
if {[info exists ::env(ROUTED_DB)]} {
  set odb $::env(ROUTED_DB)
}
set spef $build_dir/6_route.spef
if {[info exists ::env(ROUTED_SPEF)]} {
  set spef $::env(ROUTED_SPEF)
}
set out $build_dir/reports/hold_correlation_$mode.tsv
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
foreach file [list $odb $spef] {
  if {![file exists $file]} {
    puts "hold_correlation: FAIL ($file is missing)"
    exit 1
  }
}
set sdc_file [file join $flow_dir sdc fre_$mode.sdc]
if {![file exists $sdc_file]} {
  puts "hold_correlation: FAIL (no constraints for mode $mode)"
  exit 1
}

set threads 2
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
read_database $odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# As in the ECO's shift pass, the pins behind test_mode and scan_en are held
# in place of the ports, so that no clock gate loses its rising arc.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_case_analysis 1 [get_pins {u_clocking.g_group[*].u_group_mux.u_mux/B2 u_clocking.u_ring_mux.u_mux/B2}]
  set_case_analysis 0 [get_pins {u_clocking.g_group[*].u_group_mux.u_mux/A2 u_clocking.u_ring_mux.u_mux/A2}]
  set_case_analysis 1 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/B2}]
  set_case_analysis 0 [get_pins {u_clocking.g_shift[*].u_shift_mux.u_mux/A2}]
  set scan_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_enables [get_pins "[$inst getName]/SE"]
    }
  }
  set_case_analysis 1 $scan_enables
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Worst hold slack of every endpoint under the limit, in ps. Ports are left
# out, because their hold is set by the port budgets, not by wires.
proc endpoint_hold {limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set slacks [get_full_name $pin] [get_property $path slack]
  }
  return $slacks
}

# placement parasitics, as the clock stage sees them
estimate_parasitics -placement
set placement [endpoint_hold 200]

# global route as the route stage runs it
# The router leaves nets that already have wires alone, and those would then
# have no global-route parasitics, so the session drops every signal wire
# first. The database on disk is not written.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set global [endpoint_hold 200]

read_spef $spef
set extracted [endpoint_hold 200]

set handle [open $out w]
puts $handle "# Hold slack at FF in mode $mode with placement, global-route and extracted parasitics, ps"
puts $handle "endpoint\tplacement\tglobal_route\textracted"
set rows 0
dict for {pin global_slack} $global {
  if {![dict exists $extracted $pin] || ![dict exists $placement $pin]} {
    continue
  }
  puts $handle [format "%s\t%.2f\t%.2f\t%.2f" $pin [dict get $placement $pin] $global_slack \
    [dict get $extracted $pin]]
  incr rows
}
close $handle
puts "hold_correlation: $mode, $rows endpoints under 200 ps in both, written to $out"
if {$rows == 0} {
  puts "hold_correlation: FAIL (no endpoint in both timings)"
  exit 1
}
