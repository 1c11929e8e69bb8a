#!/bin/sh
# Measures the bench's workload throughput (uniform contexts, every link
# sending at full rate) with every core returning each verdict credit LATE
# cycles after its verdict, in place of the bench's prompt return (1 cycle).
# The bench itself is not changed: a copy of tb/fre_tb.sv under the build
# folder gets the delay in its prompt_returns function, and the sed must
# match that function's one set_returns call or the script fails.
# XBAR names another verdict crossbar source to measure in place of
# rtl/fre_vrd_xbar.sv (for a comparison with an earlier commit's).
# The workload run's own 3,000 check may fail at a late return; the figure
# is read from its throughput_milli line, and a run without one fails.
# usage: scripts/throughput_late.sh LATE [SEED ...]   (default seeds 1 2 3)
set -eu
late=$1; shift
[ $# -gt 0 ] || set -- 1 2 3
dir=${BUILD_ROOT:-build}/throughput-late$late${XBAR:+-alt}
mkdir -p "$dir"
sed '/function automatic void prompt_returns/,/endfunction/s/set_returns(link, 1, 1, 0);/set_returns(link, '"$late, $late"', 0);/' \
  tb/fre_tb.sv > "$dir/fre_tb.sv"
count=$(sed -n '/function automatic void prompt_returns/,/endfunction/p' "$dir/fre_tb.sv" | grep -c "set_returns(link, $late, $late, 0);" || true)
[ "$count" = 1 ] || { echo "throughput_late: FAIL, prompt_returns not rewritten ($count matches)"; exit 1; }
files=$(grep -v '^rtl/fre_vrd_xbar.sv$' flow/rtl_files.txt)
xbar=${XBAR:-rtl/fre_vrd_xbar.sv}
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module fre_tb \
  -Mdir "$dir/obj" -o fre_tb $files "$xbar" tests/reset/reset_cells.v tb/fakeram_256x128.sv "$dir/fre_tb.sv" > "$dir/build.log" 2>&1 \
  || { tail -20 "$dir/build.log"; echo "throughput_late: FAIL, build"; exit 1; }
status=0
for seed in "$@"; do
  "$dir/obj/fre_tb" +test=workload +seed=$seed +period_ns=1.0 > "$dir/seed$seed.log" 2>&1 || true
  figure=$(sed -n 's/.*throughput_milli[^0-9-]*\([0-9]*\).*/\1/p' "$dir/seed$seed.log" | head -1)
  if [ -z "$figure" ]; then
    echo "FAIL  late $late  seed $seed: no throughput figure"; status=1
  else
    echo "late $late  seed $seed  throughput $figure per 1000 cycles"
  fi
done
exit $status
