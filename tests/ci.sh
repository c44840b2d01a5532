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
rm -f "$log_dir"/*.log "$log_dir"/*.out "$log_dir"/*.status "$log_dir"/summary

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

# A step in the background writes its verdict to NAME.status, which
# join_step reads once it ends.
background_step() {
  local name=$1
  ( passed=0; failed=0; step "$@" > "$log_dir/$name.out"; echo "$passed $failed" > "$log_dir/$name.status" ) &
  background_pids[$name]=$!
}

join_step() {
  local name=$1 step_passed step_failed
  wait "${background_pids[$name]}"
  cat "$log_dir/$name.out"
  if [[ ! -s $log_dir/$name.status ]]; then
    echo "FAIL $name: no verdict"
    failed=$((failed + 1))
    return
  fi
  read -r step_passed step_failed < "$log_dir/$name.status"
  passed=$((passed + step_passed))
  failed=$((failed + step_failed))
}
declare -A background_pids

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
# It runs beside the flow, each on about half of the machine.
background_step signoff-sources 40 signoff run signoff/tme_top.toml --only lock,design,bench,mutants,coverage -j 6

# ---------------------------------------------------------------- partitions' sources
# Each partition's own design check, which reads its bench list
step sources-partitions 10 bash -c "signoff run signoff/tme_slice.toml --only lock,design -j 2 --out build/ci/signoff-tme_slice && signoff run signoff/tme_entry.toml --only lock,design -j 2 --out build/ci/signoff-tme_entry"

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

join_step signoff-sources

# ---------------------------------------------------------------- summary
echo "$passed $failed" > "$log_dir/summary"
echo "$passed passed, $failed failed"
(( failed == 0 ))
