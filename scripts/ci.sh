#!/usr/bin/env bash
# the checks that run on every landing; prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."

config=signoff/otley_vsr.toml
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

step cases make check-cases
step views make macro-views
step function signoff run $config --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
step flow make flow-ci
step early signoff run $config --early build/flow/place.odb -j 4 --out build/signoff/early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
