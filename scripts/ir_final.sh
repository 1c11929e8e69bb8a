#!/usr/bin/env bash
# Static IR drop of the routed fre block from simulated activity, both modes
set -euo pipefail

cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/fre}
IR_ODB=${IR_ODB:-$BUILD_DIR/6_final.odb}
IR_BUMPS=${IR_BUMPS:-signoff/fre.bumps.toml}
IR_PADS=${IR_PADS:-0}
IR_VCD_DIR=${IR_VCD_DIR:-}
WORK=$BUILD_DIR/ir
REPORT=$BUILD_DIR/reports/ir_final.rpt
MAPS=$BUILD_DIR/reports
export TMPDIR=/tmp

mkdir -p "$WORK" "$BUILD_DIR/reports"
rm -f "$REPORT" "$MAPS"/ir_{func,shift}_{VDD,VSS}.png

fail() {
  echo "ir_final: $*" >&2
  printf 'ir_final: %s\nir_drop: FAIL\n' "$*" > "$REPORT"
  exit 1
}

for tool in openroad yosys verilator awk /usr/bin/python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# inputs beside the database
db_dir=$(dirname "$IR_ODB")
netlist=$db_dir/6_final.v
chains=$db_dir/5_scan_chains.txt
spef=$db_dir/6_route.spef
if [ -f "$db_dir/6_eco.spef" ]; then
  spef=$db_dir/6_eco.spef
fi
# the slew stage extracts its renamed database again
if [ -f "$db_dir/6_eco_slew.spef" ]; then
  spef=$db_dir/6_eco_slew.spef
fi
for file in "$IR_ODB" "$netlist" "$spef" "$chains" "$IR_BUMPS"; do
  [ -f "$file" ] || fail "no $file"
done
started=$(date +%s)

/usr/bin/python3 scripts/ir_final.py sources --work "$WORK" --bumps "$IR_BUMPS" --pads "$IR_PADS" \
  --grid-bumps "$db_dir/bumps.toml" > "$WORK/sources.log" 2>&1 || fail "$(tail -1 "$WORK/sources.log")"

# The functional peak is the bench workload at 1.25 times with 6 mW a macro
# before the factor. The comparison case, on the full bump list only, is the
# sign-off run's workload power, 100 mW of which 71.1 mW are macros (run
# record signoff-1).
export IR_FUNC_SCALE=1.25 IR_FUNC_MACRO_MW=6.0 IR_SHIFT_MACRO_MW=0.3
if [ "$IR_PADS" -eq 0 ]; then
  export IR_COMPARE_MW="100.0 71.1"
fi

solve() {
  local mode=$1 threads=$2 scope=fre_tb/dut
  [ "$mode" = shift ] && scope=shift_toggle_tb/dut
  IR_MODE=$mode IR_WORK=$WORK IR_ODB=$IR_ODB IR_SPEF=$spef IR_SCOPE=$scope BUILD_DIR=$WORK CORNERS=tt \
    openroad -no_init -exit -threads "$threads" -log "$WORK/$mode.log" scripts/ir_final.tcl > "$WORK/$mode.out" 2>&1
}

if [ -n "$IR_VCD_DIR" ]; then
  for mode in func shift; do
    [ -s "$IR_VCD_DIR/$mode.vcd" ] || fail "no $IR_VCD_DIR/$mode.vcd to reuse"
    ln -sf "$(realpath "$IR_VCD_DIR/$mode.vcd")" "$WORK/$mode.vcd"
  done
  [ -s "$IR_VCD_DIR/activity.txt" ] || fail "no $IR_VCD_DIR/activity.txt"
  { cat "$IR_VCD_DIR/activity.txt"; echo "            windows of $IR_VCD_DIR reused"; } > "$WORK/activity.txt"
  solve func 2 || fail "the func session failed, see $WORK/func.log"
  solve shift 2 || fail "the shift session failed, see $WORK/shift.log"
else
  # cell models
  # Both benches run on the final netlist at zero delay, with the cells'
  # functions from the TT Liberty files. The clock gate has no function
  # there and has its own model.
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  read_libs=""
  for vt in RVT LVT SLVT; do
    for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib; do
      [ -f "$lib_dir/asap7sc7p5t_$lib" ] || fail "no $lib_dir/asap7sc7p5t_$lib"
      read_libs="$read_libs read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
    done
  done
  yosys -q -l "$WORK/cells.log" -p "$read_libs write_verilog -noattr $WORK/liberty_cells.v" > /dev/null

  # OpenSTA takes activity by cell pin, so the trace keeps every cell port
  # and leaves out the wires inside the models, which would double its size.
  awk '
    /^module / { delete port; hidden = 0 }
    /^ *(input|output|inout) / { name = $NF; sub(/;$/, "", name); port[name] = 1 }
    /^ *(wire|reg) / {
      name = $NF; sub(/;$/, "", name)
      if (!(name in port) && !hidden) { print "  /*verilator tracing_off*/"; hidden = 1 }
    }
    /^endmodule/ { if (hidden) print "  /*verilator tracing_on*/" }
    { print }
  ' "$WORK/liberty_cells.v" > "$WORK/cells.v"

  grep -oE '^ *[A-Za-z0-9_]+ +\\?[^ ]+ +\(' "$netlist" | awk '$1 != "module" {print $1}' | sort -u \
    > "$WORK/used_cells.txt"
  cat "$WORK/cells.v" tests/power/power_cells.v tb/fakeram_256x128.sv \
    | awk '/^module /{sub(/[( ;].*/, "", $2); print $2}' | sort -u > "$WORK/model_cells.txt"
  missing=$(comm -23 "$WORK/used_cells.txt" "$WORK/model_cells.txt")
  [ -z "$missing" ] || fail "no model for: $missing"

  # Optimizing the generated C++ takes longer than the short runs it saves.
  verilate() {
    local top=$1 threads=$2
    shift 2
    rm -rf "$WORK/obj_$top"
    verilator --binary --timing --trace --trace-underscore -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$WORK/obj_$top" "$@" tests/power/power_cells.v "$WORK/cells.v" "$netlist" \
      > "$WORK/build_$top.log" 2>&1
  }

  # functional window
  # The workload measures its throughput over 4,000 cycles after 1,000 of
  # traffic. The window is the middle 2,000 of the measured ones.
  verilate fre_tb 2 tb/fre_tb.sv tb/fakeram_256x128.sv tests/power/activity_window.sv \
    || fail "Verilator failed on the bench, see $WORK/build_fre_tb.log"
  "$WORK/obj_fre_tb/Vfre_tb" +test=workload +seed=1 > "$WORK/func_bench.log" 2>&1 || true
  grep -q '^BENCH PASS' "$WORK/func_bench.log" \
    || fail "the workload fails on the final netlist, see $WORK/func_bench.log"
  throughput=$(awk '$1 == "FIGURE" && $2 == "throughput_milli" {print $3}' "$WORK/func_bench.log")
  rm -f "$WORK/func.vcd"
  "$WORK/obj_fre_tb/Vfre_tb" +test=workload +seed=1 +activity_file="$WORK/func.vcd" \
    +activity_from=2300 +activity_cycles=2000 > "$WORK/func_window.log" 2>&1 || true
  grep -q '^ACTIVITY window of 2000 core cycles ends' "$WORK/func_window.log" && [ -s "$WORK/func.vcd" ] \
    || fail "no functional window, see $WORK/func_window.log"
  {
    echo "activity    Verilator at zero delay on $netlist"
    echo "            func: bench workload, seed 1, passes on this netlist at $throughput commands in 1000 cycles"
    echo "            func: $(grep -m1 '^ACTIVITY window from' "$WORK/func_window.log" | cut -d' ' -f2-), 2000 core cycles"
  } > "$WORK/activity.txt"

  # shift window, built on one thread while the functional case solves on the other
  # The chains are filled with the pattern first, so that every flop
  # toggles on every edge of the window. The flops start from random states,
  # because from equal ones a chain of inverting stages toggles throughout
  # even when nothing is shifted in.
  longest=$(awk '/^chain / && $NF > longest { longest = $NF } END { print longest + 0 }' "$chains")
  [ "$longest" -gt 0 ] || fail "no chain lengths in $chains"
  rm -f "$WORK/shift.vcd"
  (
    verilate shift_toggle_tb 1 tests/power/shift_toggle_tb.sv tb/fakeram_256x128.sv \
      && "$WORK/obj_shift_toggle_tb/Vshift_toggle_tb" +verilator+rand+reset+2 +verilator+seed+1 \
           +fill=$((longest + 8)) +cycles=200 \
           +activity_file="$WORK/shift.vcd" > "$WORK/shift_window.log" 2>&1
  ) &
  shift_job=$!
  solve func 1 && func_status=0 || func_status=1
  wait $shift_job || true
  [ $func_status -eq 0 ] || fail "the func session failed, see $WORK/func.log"
  [ -x "$WORK/obj_shift_toggle_tb/Vshift_toggle_tb" ] \
    || fail "Verilator failed on the shift bench, see $WORK/build_shift_toggle_tb.log"
  grep -q '^shift_toggle_tb: PASS' "$WORK/shift_window.log" && [ -s "$WORK/shift.vcd" ] \
    || fail "the chains did not toggle throughout, see $WORK/shift_window.log"
  {
    echo "            shift: chains of up to $longest flops filled, then 200 scan_clk cycles of 4 ns"
    echo "            shift: $(grep -m1 '^shift_toggle_tb: PASS' "$WORK/shift_window.log" | cut -d' ' -f3-)"
  } >> "$WORK/activity.txt"
  solve shift 2 || fail "the shift session failed, see $WORK/shift.log"
fi

/usr/bin/python3 scripts/ir_final.py report --work "$WORK" --bumps "$IR_BUMPS" --pads "$IR_PADS" \
  --odb "$IR_ODB" --spef "$spef" --maps "$MAPS" --report "$REPORT" && status=0 || status=1
echo "ir_final: $(( $(date +%s) - started )) s in all, report $REPORT"
exit $status
