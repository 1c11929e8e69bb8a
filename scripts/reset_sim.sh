#!/usr/bin/env bash
# Four-state reset simulation of the fre RTL or routed netlist in Icarus
set -euo pipefail

cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/fre}
SIM_DIR=${SIM_DIR:-build/reset_sim}
SIM_TIMEOUT=${SIM_TIMEOUT:-}
RTL_LIST=${RTL_LIST:-flow/rtl_files.txt}
FAULT_LIST=${FAULT_LIST:-tests/reset/faults.txt}
FINAL_NETLIST=${FINAL_NETLIST:-$BUILD_DIR/6_final.v}
FINAL_FAULT_LIST=${FINAL_FAULT_LIST:-tests/reset/final_faults.txt}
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
  --final) mode=final ;;
  --final-fault) mode=final-fault ;;
  *) fail "unknown option $1 (use --fault, --final, --final-fault or nothing)" ;;
esac
design=rtl
case "$mode" in
  final*) design=netlist ;;
esac
# A netlist run takes about 20 s alone and a fault run up to a minute.
if [ -z "$SIM_TIMEOUT" ]; then
  SIM_TIMEOUT=120
  [ "$design" = rtl ] || SIM_TIMEOUT=600
fi

for tool in iverilog vvp awk sed timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
iverilog_version=$(iverilog -V 2>&1 | awk '/^Icarus Verilog version/ {print $4; exit}')
[ "${iverilog_version%%.*}" -ge 13 ] 2> /dev/null || fail "Icarus Verilog 13 or later needed, found '$iverilog_version'"

# The netlist runs on the kit's RVT models, with the flop wrappers. The
# kit ships no LVT or SLVT models, and the function of a cell does not
# depend on its threshold, so every cell is mapped to its RVT twin.
if [ "$design" = rtl ]; then
  models=(tests/reset/reset_cells.v tests/reset/reset_fakeram.sv)
  for file in "$RTL_LIST" "$FAULT_LIST"; do
    [ -f "$file" ] || fail "no $file"
  done
else
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
  models=("$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
          tests/reset/reset_flops.v tests/reset/reset_fakeram.sv)
  for file in "$FINAL_NETLIST" "$FINAL_FAULT_LIST"; do
    [ -f "$file" ] || fail "no $file"
  done
fi
for file in "${models[@]}" tests/reset/reset_tb.sv; do
  [ -f "$file" ] || fail "no $file"
done
if [ "$design" = rtl ]; then
  mapfile -t rtl_files < <(grep -v '^[[:space:]]*$' "$RTL_LIST")
  [ "${#rtl_files[@]}" -gt 0 ] || fail "$RTL_LIST lists no files"
  for file in "${rtl_files[@]}"; do
    [ -f "$file" ] || fail "no $file, listed in $RTL_LIST"
  done
fi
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

# Port list of the netlist top in $1, in the same form. The header names
# and the declarations below it must agree.
netlist_ports() {
  awk '
    /^module fre \(/ { header = 1; sub(/^module fre \(/, "") }
    header {
      line = $0
      gsub(/[ \t]/, "", line)
      if (line ~ /\);$/) { header = 0; declaring = 1; sub(/\);$/, "", line) }
      count = split(line, field, ",")
      for (i = 1; i <= count; i++) {
        if (field[i] != "") named[field[i]] = 1
      }
      next
    }
    !declaring { next }
    /^[ \t]*$/ { closed = 1; exit }
    /^[ \t]*(input|output|inout)[ \t]+(\[[0-9]+:[0-9]+\][ \t]+)?[A-Za-z_][A-Za-z0-9_]*;[ \t]*$/ {
      line = $0
      sub(/;[ \t]*$/, "", line)
      count = split(line, word, /[ \t]+/)
      sub(/^[ \t]+/, "", line)
      split(line, first, /[ \t]+/)
      if (!(word[count] in named)) { print "declared, not in the header: " word[count] > "/dev/stderr"; bad = 1 }
      declared[word[count]] = 1
      print word[count], first[1]
      ports++
      next
    }
    { print "unparsed: " $0 > "/dev/stderr"; bad = 1 }
    END {
      for (name in named) {
        if (!(name in declared)) { print "in the header, not declared: " name > "/dev/stderr"; bad = 1 }
      }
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

# Compile and run the bench on the RTL files, or the one netlist, given after
# the run folder. Sets run_result to PASS, FAIL or a reason why the run did
# not complete, and run_fails to the failing lines of the testbench.
run_bench() {
  local dir=$1
  shift
  local top=""
  local file
  if [ "$design" = netlist ]; then
    top=$1
  else
    for file in "$@"; do
      [ "$(basename "$file")" = fre.sv ] && top=$file
    done
  fi
  run_fails=""
  mkdir -p "$dir"
  rm -f "$dir/reset_tb.vvp" "$dir/sim.log" "$dir/ports_top.txt" "$dir/ports_bench.txt" "$dir/ports_watched.txt"

  # ports
  if [ -z "$top" ]; then
    run_result="no fre.sv in the RTL file list"
    return
  fi
  local parser=top_ports
  [ "$design" = rtl ] || parser=netlist_ports
  if ! $parser "$top" 2> "$dir/ports.err" | sort > "$dir/ports_top.txt"; then
    run_result="port list of $top not parsed: $(head -3 "$dir/ports.err" | tr '\n' ' ')"
    return
  fi
  if ! bench_ports 2> "$dir/ports.err" | sort > "$dir/ports_bench.txt"; then
    run_result="fre instance of the testbench not parsed: $(head -3 "$dir/ports.err" | tr '\n' ' ')"
    return
  fi
  local port_diff
  port_diff=$(diff <(awk '{print $1}' "$dir/ports_top.txt") "$dir/ports_bench.txt" | grep '^[<>]' | tr '\n' ' ' || true)
  if [ -n "$port_diff" ]; then
    run_result="ports of $top and of the testbench instance differ (< ${design/rtl/RTL} only, > bench only): $port_diff"
    return
  fi

  # compile
  # Icarus notes that a constant select in an always_* block makes the block
  # sensitive to the whole vector. That only adds evaluations, so the note is
  # accepted. The kit's flop file has edge paths with ifnone in its specify
  # blocks, which Icarus does not take. The run has no -gspecify and ignores
  # every specify block, so that note is accepted as well. Any other message
  # stops the run.
  local accepted='sorry: constant selects in always_\* processes are not fully supported'
  if [ "$design" = netlist ]; then
    accepted="^$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.\$"
  fi
  if ! iverilog -g2012 -o "$dir/reset_tb.vvp" -s reset_tb \
      "${models[@]}" "$@" tests/reset/reset_tb.sv \
      < /dev/null > "$dir/compile.log" 2>&1; then
    run_result="iverilog failed: $(grep -vE "$accepted" "$dir/compile.log" | grep -m 3 -iE 'error|sorry' | tr '\n' ' ')"
    return
  fi

  local other
  other=$(grep -vE "$accepted" "$dir/compile.log" || true)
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
  watch_diff=$(diff <(awk '$2 == "output" {print $1}' "$dir/ports_top.txt") "$dir/ports_watched.txt" \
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

# Netlist copy for Icarus. Every cell goes to its RVT twin, and every kit
# flop to its delayed wrapper. A flop type without a wrapper stops the
# compile as an unknown module.
prepare_netlist() {
  local source=$1
  local copy=$2
  mkdir -p "$(dirname "$copy")"
  sed -E -e 's/^( +[A-Za-z0-9_]+_ASAP7_75t)_(L|SL) /\1_R /' \
    -e 's/^( +)((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_R) /\1\2_delayed /' "$source" > "$copy"
  local cells flops left
  cells=$(grep -cE '^ +[A-Za-z0-9_]+ \\?[^ ]+ +\(' "$copy" || true)
  flops=$(grep -cE '^ +[A-Za-z0-9]+_ASAP7_75t_R_delayed ' "$copy" || true)
  left=$(grep -cE '^ +[A-Za-z0-9_]+_ASAP7_75t_(L|SL) ' "$copy" || true)
  [ "$cells" -gt 0 ] && [ "$flops" -gt 0 ] || fail "$source: $cells instances, $flops kit flops"
  [ "$left" -eq 0 ] || fail "$copy: $left LVT or SLVT cells left after the RVT mapping"
  echo "reset_sim: netlist $source, $cells instances, $flops flops delayed by 10 ps"
}

# one run of the RTL or of the netlist as it is
if [ "$mode" = rtl ] || [ "$mode" = final ]; then
  if [ "$mode" = rtl ]; then
    run_dir=$SIM_DIR/rtl
    run_bench "$run_dir" "${rtl_files[@]}"
  else
    run_dir=$SIM_DIR/final
    prepare_netlist "$FINAL_NETLIST" "$run_dir/fre_final.v"
    run_bench "$run_dir" "$run_dir/fre_final.v"
  fi
  log=$run_dir/sim.log
  if [ -f "$log" ]; then
    grep -E '^reset_tb: (before|resets|first credit)' "$log" | sed 's/^reset_tb:/reset_sim:/' || true
    grep -E '^reset_tb: [0-9]+ verdicts' "$log" | sed 's/^reset_tb:/reset_sim:/' || true
  fi
  if [ -s "$run_dir/ports_watched.txt" ]; then
    echo "reset_sim: $(wc -l < "$run_dir/ports_top.txt") ports on fre, $(wc -l < "$run_dir/ports_watched.txt") outputs watched"
  fi
  [ ! -f "$log" ] || grep '^reset_tb: ok ' "$log" | sort -k3 | sed 's/^reset_tb: ok */reset_sim: ok /' || true
  [ -z "$run_fails" ] || echo "$run_fails" | sed 's/^reset_tb: FAIL /reset_sim: /'
  echo "reset_sim: $(elapsed), logs in $run_dir"
  case "$run_result" in
    PASS) echo "reset_sim: PASS" ;;
    FAIL) echo "reset_sim: FAIL"; exit 1 ;;
    *) fail "$run_result" ;;
  esac
  exit 0
fi

# Fault runs. A bench fault counts as caught only when its run completes
# and the testbench reports a failure, because a crash shows nothing about
# the bench. A ports fault must be stopped by the port check. An RTL fault
# names the file it edits, and a netlist fault edits the netlist.
if [ "$mode" = fault ]; then
  list=$FAULT_LIST
  fault_dir=$SIM_DIR/fault
else
  list=$FINAL_FAULT_LIST
  fault_dir=$SIM_DIR/final_fault
  prepare_netlist "$FINAL_NETLIST" "$fault_dir/fre_final.v"
fi
faults=0
caught=0
while IFS='|' read -r name expect rest; do
  name=$(echo "$name" | awk '{$1 = $1; print}')
  expect=$(echo "$expect" | awk '{$1 = $1; print}')
  case "$name" in
    ""|\#*) continue ;;
  esac
  file=""
  expression=$rest
  if [ "$design" = rtl ]; then
    file=$(echo "${rest%%|*}" | awk '{$1 = $1; print}')
    expression=${rest#*|}
  fi
  expression=$(echo "$expression" | sed -E 's/^[[:space:]]+|[[:space:]]+$//g')
  faults=$((faults + 1))
  case "$expect" in
    bench|ports) ;;
    *) fail "fault $name: expect '$expect' is neither bench nor ports" ;;
  esac
  [ -n "$expression" ] && { [ "$design" = netlist ] || [ -n "$file" ]; } || fail "fault $name: line of $list not parsed"
  dir=$fault_dir/$name
  rm -rf "$dir"
  copies=()
  if [ "$design" = netlist ]; then
    mkdir -p "$dir"
    sed -e "$expression" "$fault_dir/fre_final.v" > "$dir/fre_final.v"
    if cmp -s "$fault_dir/fre_final.v" "$dir/fre_final.v"; then
      fail "fault $name: '$expression' does not change the netlist"
    fi
    copies+=("$dir/fre_final.v")
  else
    mkdir -p "$dir/rtl"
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
  fi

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
done < "$list"

[ "$faults" -gt 0 ] || fail "$list lists no faults"
echo "reset_sim fault: $caught of $faults caught in $(elapsed), logs in $fault_dir"
if [ "$design" = rtl ]; then
  echo "reset_sim fault: one copy alone runs with SIM_DIR=$fault_dir/NAME RTL_LIST=$fault_dir/NAME/rtl_files.txt $0"
else
  echo "reset_sim fault: one copy alone runs with SIM_DIR=$fault_dir/NAME FINAL_NETLIST=$fault_dir/NAME/fre_final.v $0 --final"
fi
if [ "$caught" -ne "$faults" ]; then
  echo "reset_sim fault: FAIL"
  exit 1
fi
echo "reset_sim fault: caught"
