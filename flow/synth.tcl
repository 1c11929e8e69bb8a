# Synthesis of fre for ASAP7 at the slow corner
yosys -import

set build_dir build/fre
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set queue_depth 6
if {[info exists ::env(QUEUE_DEPTH)]} {
  set queue_depth $::env(QUEUE_DEPTH)
}
file mkdir $build_dir

# Yosys opens no log file of its own from a Tcl script, so the script runs
# itself once more under tee to keep the whole log in the build folder.
if {![info exists ::synth_logged]} {
  set ::synth_logged 1
  tee -o $build_dir/1_synth.log tcl [info script]
  exit
}

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set seq_lvt $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set seq_rvt $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeram_256x128.lib

read_liberty -lib {*}$logic_libs $seq_lvt $seq_rvt $macro_lib

# RTL
set list_file [open flow/rtl_files.txt]
set rtl_files [split [string trim [read $list_file]] "\n"]
close $list_file

read_slang --top fre -G QUEUE_DEPTH=$queue_depth --keep-hierarchy --ignore-assertions -j 3 {*}$rtl_files
hierarchy -check -top fre

# generic synthesis, hierarchy kept
synth -top fre -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# clock gates
# An ICG costs about as much as two hold muxes, and each one is a branch that
# the clock tree builder balances only coarsely, so only enables that hold at
# least 16 flops get one. SE is tied low here and taken over by scan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 16
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_R

# flop names
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
# The bank, queue and lane flops are LVT, every other flop RVT. DFFHQx4 has
# no scan twin, and scan flops have no asynchronous reset.
set flop_dont_use {-dont_use DFFHQx4_* -dont_use DFFASRHQNx1_* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty $seq_lvt {*}$flop_dont_use fre_bank_pipe* fre_conflict_queue* fre_cmd_xbar*
dfflibmap -liberty $seq_rvt {*}$flop_dont_use
opt

# logic
# ABC sizes against a BUFx2 driver and a load of about four buffer inputs.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

# Five rounds of restructuring and delay mapping, then buffering and sizing
# against the constraint file. This gave fewer cells and more slack at SS
# than map -B 0.9 or a single &nf with a delay target.
set abc_steps {{&get -n} &st &dch &nf}
for {set round 0} {$round < 5} {incr round} {
  lappend abc_steps &st &syn2 {&if -g -K 6} &synch2 &nf
}
lappend abc_steps &put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}
set abc_script +[join $abc_steps ";"]

set logic_dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use FAx1_* -dont_use HAxp5_*}
set abc_libs {}
set abc_fast_libs {}
foreach lib $logic_libs {
  if {![string match *SLVT* $lib]} {
    lappend abc_libs -liberty $lib
  }
  lappend abc_fast_libs -liberty $lib
}

# SLVT is spent only where the clock is tightest: the record update beside
# the macro read data, and the lanes that cross the die.
set fast_modules {fre_record_update* fre_bank_pipe* fre_cmd_xbar* fre_vrd_xbar*}
abc -script $abc_script -constr $build_dir/abc.constr {*}$abc_fast_libs {*}$logic_dont_use {*}$fast_modules
abc -script $abc_script -constr $build_dir/abc.constr {*}$abc_libs {*}$logic_dont_use

setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# reports
set stat_libs {}
foreach lib [list {*}$logic_libs $seq_lvt $seq_rvt $macro_lib] {
  lappend stat_libs -liberty $lib
}
tee -o $build_dir/synth_hierarchy.txt stat -top fre {*}$stat_libs

# flat netlist
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped
tee -o $build_dir/synth_cells.txt stat {*}$stat_libs

# threshold voltage share
set total [lindex [tee -q -s result.string select -count t:*] 0]
set report [open $build_dir/synth_cells.txt a]
foreach {flavor suffix} {LVT L RVT R SLVT SL} {
  set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$suffix] 0]
  set share [expr {100.0 * $count / $total}]
  puts $report [format "%-4s %6d cells %5.1f%%" $flavor $count $share]
  log [format "%s share: %d of %d cells, %.1f%%" $flavor $count $total $share]
}
close $report
if {$share >= 25.0} {
  error [format "SLVT share %.1f%% is over the 25%% limit" $share]
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
