#!/bin/bash
# runs variants 3 at a time, 2 threads each
cd /var/cache/fre-build/ir_grid
export DB=${DB:-/var/cache/fre-build/route2/6_final.odb} SRC=${SRC:-/var/cache/fre-build/ir_dev/ir} POWER=${POWER:-inst_power.txt}
tag=$1; shift
for v in "$@"; do
  while [ $(jobs -r | wc -l) -ge 3 ]; do sleep 5; done
  VAR=$v OUT=out/${tag}_$v openroad -no_init -exit -threads 2 -log out/${tag}_$v.log var.tcl > /dev/null 2>&1 &
done
wait
