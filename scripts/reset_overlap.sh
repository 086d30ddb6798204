#!/bin/sh
# usage: scripts/reset_overlap.sh [build folder] [plusargs]
# RESET_CTRL names another copy of the reset controller, SEED the first of the five seeds
set -e
out=${1:-build/reset_overlap}
[ $# -gt 0 ] && shift
reset_ctrl=${RESET_CTRL:-rtl/vsr_reset_ctrl.sv}
seed=${SEED:-1}

mkdir -p "$(dirname "$out")"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique --x-initial unique --sched-zero-delay \
  --top-module vsr_reset_ctrl_tb --Mdir "$out" -o reset_overlap \
  rtl/vsr_sync.sv rtl/vsr_reset_sync.sv "$reset_ctrl" tb/vsr_reset_ctrl_tb.sv > "$out.build.log" 2>&1 \
  || { tail -30 "$out.build.log"; exit 1; }

# functional pair, 7:4 either way and 1:1, each from random flop values, and
# 1,590 ps, the slowest fabric_clk inside 7:4
status=0
for pair in 909:1250 909:519 909:1591 10000:10000 909:1590; do
  gpu=${pair%:*}
  fabric=${pair#*:}
  log=$out.${gpu}_$fabric.log
  run=0
  "$out/reset_overlap" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
    +gpu_period=$gpu +fabric_period=$fabric "$@" > "$log" 2>&1 || run=$?
  grep -v "^- " "$log"
  [ "$run" -eq 0 ] && grep -q "^RESET OVERLAP PASS$" "$log" || status=1
  seed=$((seed + 1))
done
exit $status
