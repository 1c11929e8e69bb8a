# ICG clock arc under case analysis, one case a run (sta -exit)
set corner $::env(ICG_CORNER)
set case_name $::env(ICG_CASE)
set here [file dirname [file normalize [info script]]]

# Each case gives its label, whether the rising CLK to GCLK arc should stay
# enabled, whether the launch to capture path should stay timed, and the
# constraints added to the base SDC.
set cases {
  a {no case analysis} 1 1 {}
  b {scan_en port at 1} 0 0 {
    set_case_analysis 1 [get_ports scan_en]
  }
  c {ena port at 1} 0 0 {
    set_case_analysis 1 [get_ports ena]
  }
  d {u_icg/SE pin at 1} 0 0 {
    set_case_analysis 1 [get_pins u_icg/SE]
  }
  e {u_capture/SE pin at 1} 1 1 {
    set_case_analysis 1 [get_pins u_capture/SE]
  }
  f {scan_en port at 0} 1 1 {
    set_case_analysis 0 [get_ports scan_en]
  }
  g {ena port at 0} 0 0 {
    set_case_analysis 0 [get_ports ena]
  }
  h {scan_en at 1, clock sense on GCLK} 0 0 {
    set_case_analysis 1 [get_ports scan_en]
    set_sense -type clock -positive -clocks [get_clocks clk] [get_pins u_icg/GCLK]
  }
  i {scan_en at 1, cond default arcs off} 0 0 {
    set_case_analysis 1 [get_ports scan_en]
    set ::sta_cond_default_arcs_enabled 0
  }
  j {scan_en at 1, u_icg/SE pin at 0} 1 1 {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_pins u_icg/SE]
  }
  k {scan_en at 1, generated clock on GCLK} 0 1 {
    set_case_analysis 1 [get_ports scan_en]
    create_generated_clock -name gclk -source [get_ports clk] -divide_by 1 [get_pins u_icg/GCLK]
    set_propagated_clock [all_clocks]
  }
}
set label ""
foreach {name case_label arc timed body} $cases {
  if {$name eq $case_name} {
    lassign [list $case_label $arc $timed $body] label want_arc want_timed constraints
  }
}
if {$label eq ""} {
  error "no case $case_name"
}

# Report commands print through the timer, so capture their text for parsing
# and echo it to the log. with_output_to_variable would swallow an error.
proc capture {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error $result
  }
  return $text
}

proc slack_of {text what} {
  if {[regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return [format %+.1f $slack]
  }
  if {[string match "*No paths found.*" $text]} {
    return untimed
  }
  error "$what: no slack and no 'No paths found.' in the report"
}

read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_verilog $here/icg_arc.v
link_design icg_arc
read_sdc $here/icg_arc.sdc

puts "=== case $case_name at $corner: $label"
eval $constraints

if {$case_name eq "a"} {
  puts "--- ICGx1 arcs"
  report_lib_cell ICGx1_ASAP7_75t_R
}

puts "--- constants"
report_constant [get_pins {u_icg/CLK u_icg/ENA u_icg/SE u_icg/GCLK u_capture/SE}]

puts "--- CLK to GCLK arcs"
set edges [capture {report_edges -from [get_pins u_icg/CLK] -to [get_pins u_icg/GCLK]}]

puts "--- disabled edges"
report_disabled_edges

puts "--- clock arrival at u_capture/CLK"
set arrival [capture {report_arrival [get_pins u_capture/CLK]}]

puts "--- hold"
set hold_report [capture {report_checks -path_delay min -from [get_cells u_launch] -to [get_cells u_capture] -format full_clock_expanded}]

puts "--- setup"
set setup_report [capture {report_checks -path_delay max -from [get_cells u_launch] -to [get_cells u_capture] -format full_clock_expanded}]

puts "--- unconstrained"
set open_report [capture {report_checks -unconstrained -path_delay min -from [get_cells u_launch] -to [get_cells u_capture]}]

puts "--- clock latency"
report_clock_latency

puts "--- clock min period"
report_clock_min_period

puts "--- check_setup"
check_setup -verbose -unconstrained_endpoints -no_clock

# CLK to GCLK arc sets, three in the kit cell
set blocks [lrange [split [string map {"CLK -> GCLK" \x01} $edges] \x01] 1 end]
if {[llength $blocks] != 3} {
  error "report_edges: [llength $blocks] CLK to GCLK arc sets, not 3"
}
set rise_arc 0
foreach block $blocks {
  if {[string match "*^ -> ^*" $block] && ![string match "*Disabled*" $block]} {
    set rise_arc 1
  }
}

# arrival lines such as "(clk ^) r 14.51:15.36 f ---:---"
set rise none
set fall none
foreach line [split [string trim $arrival] \n] {
  if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock rise_min rise_max fall_min fall_max]} {
    error "report_arrival: unparsed line '$line'"
  }
  if {$rise_max ne "---"} {
    set rise "$clock $rise_max"
  }
  if {$fall_max ne "---"} {
    set fall "$clock $fall_max"
  }
}

set hold [slack_of $hold_report "hold report"]
set setup [slack_of $setup_report "setup report"]
if {$hold eq "untimed" && ![regexp {\(Path is unconstrained\)|No paths found\.} $open_report]} {
  error "unconstrained report: neither a path nor 'No paths found.'"
}

set timed [expr {$hold ne "untimed"}]
set verdict ok
if {$rise_arc != $want_arc || $timed != $want_timed} {
  set verdict "UNEXPECTED (rise arc $want_arc, timed $want_timed expected)"
}
puts [format "summary: %s %s  %-38s rise arc %-3s  CLK ^ %-12s v %-12s  hold %-8s setup %-8s %s" \
  $corner $case_name $label [expr {$rise_arc ? "on" : "off"}] $rise $fall $hold $setup $verdict]
if {$verdict ne "ok"} {
  exit 2
}
