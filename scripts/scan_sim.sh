#!/usr/bin/env bash
# Scan shift and capture simulation of the fre netlist after the clock stage or routed
set -euo pipefail

cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/fre}
SIM_DIR=${SIM_DIR:-build/scan_sim}
THREADS=${THREADS:-3}
SCAN_DB=${SCAN_DB:-$BUILD_DIR/5_cts.odb}
# the chain order that the clock stage's re-stitch wrote
CHAIN_FILE=${CHAIN_FILE:-$BUILD_DIR/5_scan_chains.txt}
export TMPDIR=/tmp

fail() {
  echo "scan_sim: $*" >&2
  exit 1
}

for tool in openroad yosys iverilog vvp awk; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$SCAN_DB" "$CHAIN_FILE"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$SIM_DIR"
started=$(date +%s)

# netlist without power pins or fillers
cat > "$SIM_DIR/write_netlist.tcl" <<EOF
read_db $SCAN_DB
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[string match FILLER* [\$master getName]]} {
      lappend fillers [\$master getName]
    }
  }
}
write_verilog -remove_cells \$fillers $SIM_DIR/fre_place.v
EOF
rm -f "$SIM_DIR/fre_place.v"
openroad -no_init -exit -threads "$THREADS" -log "$SIM_DIR/write_netlist.log" \
  "$SIM_DIR/write_netlist.tcl" > /dev/null
[ -s "$SIM_DIR/fre_place.v" ] || fail "OpenROAD wrote no netlist, see $SIM_DIR/write_netlist.log"

# functional cell models from the SS Liberty files
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_libs=""
for vt in RVT LVT SLVT; do
  for lib in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
             OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
             SEQ_${vt}_SS_nldm_220123.lib; do
    [ -f "$lib_dir/asap7sc7p5t_$lib" ] || fail "no $lib_dir/asap7sc7p5t_$lib"
    read_libs="$read_libs read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
  done
done
yosys -q -l "$SIM_DIR/cells.log" -p "$read_libs write_verilog -noattr $SIM_DIR/cells.v" > /dev/null

# The shift delay line gets the delayed models. The ring line stays at zero
# delay, because it only balances a ring tree that this netlist does not have
# yet, and with ideal trees its 0.2 ns would be pure hold skew.
sed -E \
  -e 's/^( *)HB4xp67_ASAP7_75t_R (\\u_clocking\.u_scan_delay\.)/\1scan_delay_buffer \2/' \
  -e 's/^( *)INVx2_ASAP7_75t_R (\\u_clocking\.u_scan_delay\.)/\1scan_delay_inverter \2/' \
  "$SIM_DIR/fre_place.v" > "$SIM_DIR/fre_scan.v"
buffers=$(grep -c '^ *scan_delay_buffer ' "$SIM_DIR/fre_scan.v" || true)
inverters=$(grep -c '^ *scan_delay_inverter ' "$SIM_DIR/fre_scan.v" || true)
if [ "$buffers" -eq 0 ] || [ $((buffers % 3)) -ne 0 ] || [ "$inverters" -ne 6 ]; then
  fail "shift delay line has $buffers HB4 and $inverters INV cells, expected three equal taps"
fi
echo "scan_sim: shift delay line of $((buffers / 3)) HB4 and 2 INV cells a tap"

# every netlist cell needs a model
grep -oE '^ *[A-Za-z0-9_]+ \\?[^ ]+ +\(' "$SIM_DIR/fre_scan.v" | awk '$1 != "module" {print $1}' | sort -u \
  > "$SIM_DIR/used_cells.txt"
cat "$SIM_DIR/cells.v" tests/scan/scan_cells.v | awk '/^module /{sub(/[( ;].*/, "", $2); print $2}' | sort -u > "$SIM_DIR/model_cells.txt"
missing=$(comm -23 "$SIM_DIR/used_cells.txt" "$SIM_DIR/model_cells.txt")
[ -z "$missing" ] || fail "no model for: $missing"

# chain lengths and the synchronizer first stages, from the chain file
awk '
  /^#/ || NF == 0 { next }
  /^chain / { chain = $2; print "chain", $2, $4, $NF; position = 0; next }
  { position++ }
  /^u_clocking\..*sync\.u_sync\.stage\[0\]/ { print "probe", chain, position, $0 }
' "$CHAIN_FILE" > "$SIM_DIR/chain_map.txt"
chain_flops=$(awk '$1 == "chain" { total += $4 } END { print total + 0 }' "$SIM_DIR/chain_map.txt")
netlist_flops=$(grep -cE '^ *SDFHx[0-9]_ASAP7_75t_(R|L|SL) ' "$SIM_DIR/fre_scan.v" || true)
[ "$chain_flops" -eq "$netlist_flops" ] || fail "chain file lists $chain_flops flops, netlist has $netlist_flops"
echo "scan_sim: $netlist_flops scan flops in $(grep -c '^chain' "$SIM_DIR/chain_map.txt") chains"

iverilog -g2012 -o "$SIM_DIR/scan_tb.vvp" -s scan_tb \
  tests/scan/scan_cells.v "$SIM_DIR/cells.v" "$SIM_DIR/fre_scan.v" tests/scan/scan_tb.sv \
  > "$SIM_DIR/compile.log" 2>&1 || { tail -20 "$SIM_DIR/compile.log"; fail "iverilog failed"; }

# Every run first captures with two skipped pulses and scan_en switched at
# 6 ns, then captures the same load under its own timing and compares. The
# window edges must pass and a switch at 2.5 ns, while taps 1 to 3 are still
# due or high, must fail. One skipped pulse with the switch at 7 ns is run for
# the record only, because ideal scan-enable wiring cannot show its hazard.
declare -A runs=(
  [window_edges]="+skip=2 +enter=7000 +leave=5500"
  [early_switch]="+skip=2 +enter=2500 +leave=2500 +quick"
  [one_skip]="+skip=1 +enter=7000 +leave=7000 +quick"
)
declare -A expect=([window_edges]=PASS [early_switch]=FAIL [one_skip]=any)

pids=()
for run in "${!runs[@]}"; do
  ( /usr/bin/time -f "%e s, %M kB" -o "$SIM_DIR/$run.time" \
      timeout 1200 vvp -n "$SIM_DIR/scan_tb.vvp" +map="$SIM_DIR/chain_map.txt" ${runs[$run]} \
      > "$SIM_DIR/$run.log" 2>&1 ) &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do
    sleep 1
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

status=0
for run in window_edges early_switch one_skip; do
  result=$(grep -oE 'scan_tb: (PASS|FAIL)' "$SIM_DIR/$run.log" | awk '{print $2}' || true)
  [ -n "$result" ] || result=CRASH
  verdict=ok
  if [ "$result" = CRASH ] || { [ "${expect[$run]}" != any ] && [ "$result" != "${expect[$run]}" ]; }; then
    verdict=WRONG
    status=1
  fi
  printf "scan_sim: %-13s %-5s expected %-4s %-5s %s\n" "$run" "$result" "${expect[$run]}" "$verdict" \
    "$(cat "$SIM_DIR/$run.time" 2>/dev/null | tail -1)"
done
echo "scan_sim: $(( $(date +%s) - started )) s in all, logs in $SIM_DIR"
exit $status
