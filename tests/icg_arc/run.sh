#!/usr/bin/env bash
# ICGx1 clock arc under case analysis, every case at SS and TT
set -euo pipefail

cd "$(dirname "$0")/../.."
LOG_DIR=${LOG_DIR:-build/icg_arc}

fail() {
  echo "icg_arc: $*" >&2
  exit 1
}

command -v sta > /dev/null || fail "sta is not on PATH"
command -v timeout > /dev/null || fail "timeout is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for corner in SS TT; do
  lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  [ -f "$lib" ] || fail "no $lib"
done
mkdir -p "$LOG_DIR"

failures=0
: > "$LOG_DIR/summary.txt"
for corner in SS TT; do
  for case_name in a b c d e f g h i j k; do
    log=$LOG_DIR/${corner}_${case_name}.log
    status=0
    ICG_CORNER=$corner ICG_CASE=$case_name \
      timeout 30 sta -threads 1 -no_init -no_splash -exit tests/icg_arc/icg_arc.tcl \
      > "$log" 2>&1 || status=$?
    line=$(grep '^summary: ' "$log" | sed 's/^summary: //' || true)
    if [ "$status" -ne 0 ] || [ "$(printf '%s' "$line" | grep -c .)" -ne 1 ]; then
      line="$corner $case_name  FAILED (exit $status, see $log)"
      failures=$((failures + 1))
    fi
    echo "$line" | tee -a "$LOG_DIR/summary.txt"
  done
done

[ "$failures" -eq 0 ] || fail "$failures of 22 cases failed"
