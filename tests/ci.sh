#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks that every landing must pass
# ============================================================================
# Run from the repository root by 'make ci'. Each step fails on its own exit
# status or on a missing input, and the run goes on to the next step.

set -uo pipefail
cd "${BASH_SOURCE[0]%/*}/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/summary

passed=0
failed=0

# ---------------------------------------------------------------- step runner
# step NAME MINUTES COMMAND...
step() {
  local name=$1 minutes=$2
  shift 2
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "---- $name"
  if timeout --kill-after=60 "$((minutes * 60))" "$@" > "$log" 2>&1 < /dev/null; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    tail -40 "$log"
    echo "FAIL $name ($((SECONDS - start)) s), log in $log"
    failed=$((failed + 1))
  fi
}

# A file that a step needs must exist; a missing one fails that step.
needs() {
  local file
  for file in "$@"; do
    if [[ ! -s $file ]]; then
      echo "missing $file"
      return 1
    fi
  done
}

# ---------------------------------------------------------------- sign-off of the sources
# Coverage is judged from RTL freeze on.
step signoff-sources 40 signoff run signoff/tme_top.toml --only lock,design,bench,mutants,coverage -j 6

# ---------------------------------------------------------------- flow
step flow-tme_slice 90 make ci-flow
step synth-partition-and-top 30 make synth-tme_entry synth-tme_top

# ---------------------------------------------------------------- early sign-off of every level
slice_placed=build/tme_slice/4_place.odb
step early-tme_slice 20 bash -c "$(declare -f needs); needs $slice_placed && signoff run signoff/tme_slice.toml --early $slice_placed"
step early-tme_entry 20 bash -c "$(declare -f needs); needs build/tme_entry/1_synth.v && signoff run signoff/tme_entry.toml --early build/tme_entry/1_synth.v"
step early-tme_top 20 bash -c "$(declare -f needs); needs build/tme_top/1_synth.v && signoff run signoff/tme_top.toml --early build/tme_top/1_synth.v"

# ---------------------------------------------------------------- floorplan and scan targets
step floorplan-tme_slice 20 bash -c "$(declare -f needs); needs tests/check_floorplan.tcl $slice_placed && make check-floorplan-tme_slice"

# ---------------------------------------------------------------- summary
echo "$passed $failed" > "$log_dir/summary"
echo "$passed passed, $failed failed"
(( failed == 0 ))
