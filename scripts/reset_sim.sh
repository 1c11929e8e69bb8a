#!/usr/bin/env bash
# Four-state reset simulation of the fre RTL in Icarus
set -euo pipefail

cd "$(dirname "$0")/.."
SIM_DIR=${SIM_DIR:-build/reset_sim}
SIM_TIMEOUT=${SIM_TIMEOUT:-120}
RTL_LIST=${RTL_LIST:-flow/rtl_files.txt}
FAULT_LIST=${FAULT_LIST:-tests/reset/faults.txt}
export TMPDIR=/tmp

fail() {
  echo "reset_sim: $*"
  echo "reset_sim: FAIL"
  exit 1
}

mode=rtl
case "${1:-}" in
  "") ;;
  --fault) mode=fault ;;
  *) fail "unknown option $1 (use --fault or nothing)" ;;
esac

for tool in iverilog vvp awk sed timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
iverilog_version=$(iverilog -V 2>&1 | awk '/^Icarus Verilog version/ {print $4; exit}')
[ "${iverilog_version%%.*}" -ge 13 ] 2> /dev/null || fail "Icarus Verilog 13 or later needed, found '$iverilog_version'"
bench_files=(tests/reset/reset_cells.v tests/reset/reset_fakeram.sv tests/reset/reset_tb.sv)
for file in "$RTL_LIST" "$FAULT_LIST" "${bench_files[@]}"; do
  [ -f "$file" ] || fail "no $file"
done
mapfile -t rtl_files < <(grep -v '^[[:space:]]*$' "$RTL_LIST")
[ "${#rtl_files[@]}" -gt 0 ] || fail "$RTL_LIST lists no files"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "no $file, listed in $RTL_LIST"
done
mkdir -p "$SIM_DIR"
started=$(date +%s.%N)

# Port list of the top in $1 as "name direction" lines. Every line of the
# header must be a port, a parameter or punctuation, or the parse fails.
top_ports() {
  awk '
    /^module fre([ \t#(]|$)/ { inside = 1; next }
    !inside { next }
    {
      line = $0
      sub(/\/\/.*/, "", line)
    }
    line ~ /^[ \t]*\);[ \t]*$/ { closed = 1; exit }
    line ~ /^[ \t]*$/ { next }
    line ~ /^[ \t]*import[ \t]+[A-Za-z0-9_]+::\*;[ \t]*$/ { next }
    line ~ /^[ \t]*#\([ \t]*$/ || line ~ /^[ \t]*\)[ \t]*\([ \t]*$/ { next }
    line ~ /^[ \t]*parameter[ \t]/ { next }
    line ~ /^[ \t]*(input|output|inout)[ \t]+logic[ \t]*(\[[^]]*\])?[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]*,?[ \t]*$/ {
      sub(/,?[ \t]*$/, "", line)
      count = split(line, field, /[ \t\]]+/)
      sub(/^[ \t]+/, "", line)
      split(line, word, /[ \t]+/)
      print field[count], word[1]
      ports++
      next
    }
    { print "unparsed: " $0 > "/dev/stderr"; bad = 1 }
    END {
      if (!closed || bad || ports == 0) exit 1
    }
  ' "$1"
}

# Ports that the testbench connects on its fre instance
bench_ports() {
  awk '
    /^[ \t]*fre[ \t]+dut[ \t]*\([ \t]*$/ { inside = 1; next }
    !inside { next }
    /^[ \t]*\);[ \t]*$/ { closed = 1; exit }
    /^[ \t]*$/ { next }
    match($0, /^[ \t]*\.[A-Za-z_][A-Za-z0-9_]*/) {
      name = substr($0, RSTART, RLENGTH)
      sub(/^[ \t]*\./, "", name)
      print name
      ports++
      next
    }
    { print "unparsed: " $0 > "/dev/stderr"; bad = 1 }
    END {
      if (!closed || bad || ports == 0) exit 1
    }
  ' tests/reset/reset_tb.sv
}

# Compile and run the bench on the RTL files given after the run folder.
# Sets run_result to PASS, FAIL or a reason why the run did not complete,
# and run_fails to the failing lines of the testbench.
run_bench() {
  local dir=$1
  shift
  local top=""
  local file
  for file in "$@"; do
    [ "$(basename "$file")" = fre.sv ] && top=$file
  done
  run_fails=""
  mkdir -p "$dir"
  rm -f "$dir/reset_tb.vvp" "$dir/sim.log" "$dir/ports_rtl.txt" "$dir/ports_bench.txt" "$dir/ports_watched.txt"

  # ports
  if [ -z "$top" ]; then
    run_result="no fre.sv in the RTL file list"
    return
  fi
  if ! top_ports "$top" 2> "$dir/ports.err" | sort > "$dir/ports_rtl.txt"; then
    run_result="port list of $top not parsed: $(head -3 "$dir/ports.err" | tr '\n' ' ')"
    return
  fi
  if ! bench_ports 2> "$dir/ports.err" | sort > "$dir/ports_bench.txt"; then
    run_result="fre instance of the testbench not parsed: $(head -3 "$dir/ports.err" | tr '\n' ' ')"
    return
  fi
  local port_diff
  port_diff=$(diff <(awk '{print $1}' "$dir/ports_rtl.txt") "$dir/ports_bench.txt" | grep '^[<>]' | tr '\n' ' ' || true)
  if [ -n "$port_diff" ]; then
    run_result="ports of $top and of the testbench instance differ (< RTL only, > bench only): $port_diff"
    return
  fi

  # compile
  if ! iverilog -g2012 -o "$dir/reset_tb.vvp" -s reset_tb \
      tests/reset/reset_cells.v tests/reset/reset_fakeram.sv "$@" tests/reset/reset_tb.sv \
      < /dev/null > "$dir/compile.log" 2>&1; then
    run_result="iverilog failed: $(grep -m 3 -iE 'error|sorry' "$dir/compile.log" | tr '\n' ' ')"
    return
  fi

  # Icarus notes that a constant select in an always_* block makes the block
  # sensitive to the whole vector. That only adds evaluations, so the note is
  # accepted, and any other message stops the run.
  local other
  other=$(grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$dir/compile.log" || true)
  if [ -n "$other" ]; then
    run_result="unexpected iverilog messages: $(echo "$other" | head -3 | tr '\n' ' ')"
    return
  fi

  # run
  local status=0
  timeout "$SIM_TIMEOUT" vvp -n "$dir/reset_tb.vvp" < /dev/null > "$dir/sim.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    run_result="vvp timed out after $SIM_TIMEOUT s"
    return
  elif [ "$status" -ne 0 ]; then
    run_result="vvp exited with $status"
    return
  fi
  other=$(grep -vE '^reset_tb: |: \$finish called at [0-9]+ ' "$dir/sim.log" || true)
  if [ -n "$other" ]; then
    run_result="unexpected simulator output: $(echo "$other" | head -3 | tr '\n' ' ')"
    return
  fi

  # every output of the top must be watched
  awk '$1 == "reset_tb:" && $2 == "watch" {print $3}' "$dir/sim.log" | sort > "$dir/ports_watched.txt"
  local watch_diff
  watch_diff=$(diff <(awk '$2 == "output" {print $1}' "$dir/ports_rtl.txt") "$dir/ports_watched.txt" \
    | grep '^[<>]' | tr '\n' ' ' || true)
  if [ -n "$watch_diff" ]; then
    run_result="outputs of $top and watched outputs differ (< unwatched, > not an output): $watch_diff"
    return
  fi

  run_fails=$(grep '^reset_tb: FAIL ' "$dir/sim.log" || true)
  run_result=$(grep -oE '^reset_tb: (PASS|FAIL)$' "$dir/sim.log" | tail -1 | awk '{print $2}' || true)
  if [ -z "$run_result" ]; then
    run_result="no verdict from the testbench"
  elif [ "$run_result" = PASS ] && [ -n "$run_fails" ]; then
    run_result="PASS printed after failures"
  fi
}

elapsed() {
  awk -v start="$started" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f s", now - start }'
}

# reset simulation of the RTL as it is
if [ "$mode" = rtl ]; then
  run_bench "$SIM_DIR/rtl" "${rtl_files[@]}"
  log=$SIM_DIR/rtl/sim.log
  if [ -f "$log" ]; then
    grep -E '^reset_tb: (before|resets|first credit)' "$log" | sed 's/^reset_tb:/reset_sim:/' || true
    grep -E '^reset_tb: [0-9]+ verdicts' "$log" | sed 's/^reset_tb:/reset_sim:/' || true
  fi
  if [ -s "$SIM_DIR/rtl/ports_watched.txt" ]; then
    echo "reset_sim: $(wc -l < "$SIM_DIR/rtl/ports_rtl.txt") ports on fre, $(wc -l < "$SIM_DIR/rtl/ports_watched.txt") outputs watched"
  fi
  [ ! -f "$log" ] || grep '^reset_tb: ok ' "$log" | sort -k3 | sed 's/^reset_tb: ok */reset_sim: ok /' || true
  [ -z "$run_fails" ] || echo "$run_fails" | sed 's/^reset_tb: FAIL /reset_sim: /'
  echo "reset_sim: $(elapsed), logs in $SIM_DIR/rtl"
  case "$run_result" in
    PASS) echo "reset_sim: PASS" ;;
    FAIL) echo "reset_sim: FAIL"; exit 1 ;;
    *) fail "$run_result" ;;
  esac
  exit 0
fi

# Fault runs. A bench fault counts as caught only when its run completes
# and the testbench reports a failure, because a crash shows nothing about
# the bench. A ports fault must be stopped by the port check.
faults=0
caught=0
while IFS='|' read -r name expect file expression; do
  name=$(echo "$name" | awk '{$1 = $1; print}')
  expect=$(echo "$expect" | awk '{$1 = $1; print}')
  file=$(echo "$file" | awk '{$1 = $1; print}')
  expression=$(echo "$expression" | sed -E 's/^[[:space:]]+|[[:space:]]+$//g')
  case "$name" in
    ""|\#*) continue ;;
  esac
  faults=$((faults + 1))
  case "$expect" in
    bench|ports) ;;
    *) fail "fault $name: expect '$expect' is neither bench nor ports" ;;
  esac
  [ -n "$file" ] && [ -n "$expression" ] || fail "fault $name: line of $FAULT_LIST not parsed"
  dir=$SIM_DIR/fault/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  copies=()
  found=0
  for source in "${rtl_files[@]}"; do
    cp "$source" "$dir/rtl/"
    copies+=("$dir/rtl/$(basename "$source")")
    if [ "$(basename "$source")" = "$file" ]; then
      found=1
      sed -i -e "$expression" "$dir/rtl/$file"
      if cmp -s "$source" "$dir/rtl/$file"; then
        fail "fault $name: '$expression' does not change $file"
      fi
    fi
  done
  [ "$found" -eq 1 ] || fail "fault $name: $file is not in $RTL_LIST"
  printf '%s\n' "${copies[@]}" > "$dir/rtl_files.txt"

  run_bench "$dir" "${copies[@]}"
  first=$( (echo "$run_fails" | grep ' unknown from ' || echo "$run_fails") | head -1 | sed 's/^reset_tb: FAIL //')
  if [ "$expect" = bench ] && [ "$run_result" = FAIL ]; then
    caught=$((caught + 1))
    echo "reset_sim fault $name: caught ($first)"
  elif [ "$expect" = ports ] && [[ "$run_result" == "ports of "* ]]; then
    caught=$((caught + 1))
    echo "reset_sim fault $name: caught ($run_result)"
  elif [ "$run_result" = PASS ]; then
    echo "reset_sim fault $name: missed, the bench passed"
  else
    echo "reset_sim fault $name: not caught as expected ($expect), $run_result"
  fi
done < "$FAULT_LIST"

[ "$faults" -gt 0 ] || fail "$FAULT_LIST lists no faults"
echo "reset_sim fault: $caught of $faults caught in $(elapsed), logs in $SIM_DIR/fault"
echo "reset_sim fault: one copy alone runs with SIM_DIR=$SIM_DIR/fault/NAME RTL_LIST=$SIM_DIR/fault/NAME/rtl_files.txt $0"
if [ "$caught" -ne "$faults" ]; then
  echo "reset_sim fault: FAIL"
  exit 1
fi
echo "reset_sim fault: caught"
