#!/usr/bin/env bash
# the checks that run on every landing, the two levels side by side; prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.steps

step() {
  local level=$1
  local name=$2
  shift 2
  local log=build/ci/${level}_$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $level $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $level $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# generated cases and macro views, which both levels read
step common cases make check-cases > build/ci/common.steps
step common views make macro-views >> build/ci/common.steps
step common reset-overlap make reset-overlap >> build/ci/common.steps

# base: function, the flow through placement with its checks, early sign-off on the placed database
base() {
  step otley_vsr function signoff run signoff/otley_vsr.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_otley_vsr
  step otley_vsr flow make flow-ci LEVEL=otley_vsr
  step otley_vsr early signoff run signoff/otley_vsr.toml --early build/flow/place.odb -j 4 \
    --out build/signoff/early_otley_vsr
}

# The derivative stops at synthesis and early sign-off on its netlist until
# its outline is fixed at its RTL freeze.
derivative() {
  step otley_vsr_2k function signoff run signoff/otley_vsr_2k.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_otley_vsr_2k
  step otley_vsr_2k resolve-hold make resolve-hold
  step otley_vsr_2k synth make synth LEVEL=otley_vsr_2k
  step otley_vsr_2k early signoff run signoff/otley_vsr_2k.toml --early build/flow_2k/synth.v -j 4 \
    --out build/signoff/early_otley_vsr_2k
}

base > build/ci/otley_vsr.steps &
base_job=$!
derivative > build/ci/otley_vsr_2k.steps &
derivative_job=$!
wait $base_job $derivative_job

cat build/ci/common.steps build/ci/otley_vsr.steps build/ci/otley_vsr_2k.steps
passed=$(cat build/ci/*.steps | grep -c '^PASS ')
failed=$(cat build/ci/*.steps | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]
