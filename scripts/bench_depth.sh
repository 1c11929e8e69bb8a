#!/bin/sh
# Builds the bench with Verilator at another queue depth and runs it.
# The bench may not override parameters, so the top's default QUEUE_DEPTH is
# changed in a copy of rtl/fre.sv under the build folder. The kit cells that
# the RTL instantiates take the reset test's models.
# usage: scripts/bench_depth.sh DEPTH [PLUSARGS ...]   (no PLUSARGS: every bench run)
set -eu
depth=$1; shift
dir=${BUILD_ROOT:-build}/bench-q$depth
mkdir -p "$dir"
sed "s/parameter int QUEUE_DEPTH = [0-9]*/parameter int QUEUE_DEPTH = $depth/" rtl/fre.sv > "$dir/fre.sv"
grep -q "parameter int QUEUE_DEPTH = $depth\$" "$dir/fre.sv" || { echo "bench_depth: FAIL, no QUEUE_DEPTH in rtl/fre.sv"; exit 1; }
files=$(grep -v '^rtl/fre.sv$' flow/rtl_files.txt)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fre_tb \
  -Mdir "$dir/obj" -o fre_tb $files "$dir/fre.sv" tests/reset/reset_cells.v tb/fakeram_256x128.sv tb/fre_tb.sv > "$dir/build.log" 2>&1 \
  || { tail -20 "$dir/build.log"; echo "bench_depth: FAIL, build"; exit 1; }
status=0
if [ $# -gt 0 ]; then
  set -- "$*"
else
  set -- $(python3 -c 'import json; print("\n".join(a.replace(" ", "~") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
fi
for run in "$@"; do
  args=$(echo "$run" | tr '~' ' ')
  name=$(echo "$args" | tr ' ' ',' | tr -d '+')
  "$dir/obj/fre_tb" $args +period_ns=1.0 > "$dir/$name.log" 2>&1 || true
  if [ "$(grep -v "^- " "$dir/$name.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$dir/$name.log"; then
    echo "PASS  depth $depth  $args"
  else
    echo "FAIL  depth $depth  $args"; grep "BENCH FAIL" "$dir/$name.log" | head -3; status=1
  fi
done
exit $status
