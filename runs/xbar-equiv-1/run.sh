#!/bin/bash
# Proves the verdict crossbar of the current checkout equivalent to that of
# commit 84f70c6, whose text the signoff-8 layout was synthesized from.
# Yosys equiv_make pairs the two modules' outputs and registers by name,
# equiv_simple and equiv_induct prove every pair, and equiv_status -assert
# fails on any pair left unproven. Run from the project's root; the work
# folder is build/xbar-equiv. BAD=1 proves against a copy whose offer takes
# valid entries instead of ready ones, which must fail.
set -euo pipefail
dir=build/xbar-equiv
mkdir -p "$dir"
git show 84f70c6:rtl/fre_vrd_xbar.sv | sed 's/^module fre_vrd_xbar/module xbar_built/' > "$dir/built.sv"
sed 's/^module fre_vrd_xbar/module xbar_new/' rtl/fre_vrd_xbar.sv > "$dir/new.sv"
if [ "${BAD:-0}" = 1 ]; then
  sed -i 's/assign offer\[i\] = ready\[i\] & ~|(ready & behind\[i\]);/assign offer[i] = ready[i] \& ~|(valid \& behind[i]);/' "$dir/new.sv"
  grep -q 'valid & behind\[i\]);' "$dir/new.sv"
fi
cat > "$dir/equiv.ys" <<YS
read_slang rtl/fre_pkg.sv $dir/built.sv $dir/new.sv --top xbar_built --top xbar_new
proc
opt_clean
async2sync
dffunmap
equiv_make xbar_built xbar_new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
if yosys -q -l "$dir/equiv.log" "$dir/equiv.ys" > /dev/null 2>&1; then
  grep -A2 "Found .* \$equiv cells in equiv" "$dir/equiv.log" | tail -3
  echo "xbar-equiv: PASS"
else
  grep "unproven\|ERROR" "$dir/equiv.log" | tail -3
  echo "xbar-equiv: FAIL"
  exit 1
fi
