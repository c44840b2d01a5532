#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Build of every level, sign-off run of every level and own checks
# ============================================================================
# Run from the repository root by 'make signoff'. The Makefile builds one
# level at a time, so the script runs the two partitions' builds as two make
# invocations side by side (their stages write only their own level's
# folder), checks each placed level against its floorplan, then signs the
# partitions off while the top is built, and runs the own checks beside the
# top's sign-off. Every step runs, and the script fails
# unless every build step succeeds, every level says SIGNOFF PASS and every
# own check passes.
#
# Threads: each partition build runs at its pinned count (seven), the top's at
# eight. The partitions' sign-off runs use SIGNOFF_PARTITION_JOBS (6) one
# after the other beside the top's build; the top's uses SIGNOFF_JOBS (8).
# The hand-off views are written and read back last (make handoff).
#
# SIGNOFF_RELEASE=1 adds a release run (signoff run --release, in
# build/signoff/release) of every level after its recorded run, since a
# release run compares the figures with runs/signoff.csv and may not write
# them: nothing may then be open, and the lock check needs the locked limits
# beside the checkout. The partitions' release runs follow their recorded runs
# beside the top's build, and the top's runs beside the hand-off.

set -uo pipefail
cd "${BASH_SOURCE[0]%/*}/.."

jobs=${SIGNOFF_JOBS:-8}
partition_jobs=${SIGNOFF_PARTITION_JOBS:-6}
release=${SIGNOFF_RELEASE:-}
out=build/signoff
summary=$out/summary.txt
mkdir -p "$out"
: > "$summary"
failed=0
steps=0

note() {
  echo "$(date -u +%H:%M:%S) $*" | tee -a "$summary"
}

# $1 step name, $2 exit status
count() {
  steps=$((steps + 1))
  if [[ $2 -eq 0 ]]; then note "$1: pass"; else note "$1: FAIL (exit $2), see $out/$1.log"; failed=$((failed + 1)); fi
}

# $1 level, $2 cores, $3 'release' for a release run: one sign-off run,
# recorded unless it is a release run. The command's last line names the
# level and its counts after the verdict: "SIGNOFF PASS tme_top: 29 passed;
# ..." (run E1 counted every level as failed while this compared the whole
# line).
signoff_level() {
  local level=$1 j=$2 kind=${3:-record} log status verdict
  if [[ $kind == release ]]; then
    log=$out/release-$level.log
    signoff run "signoff/$level.toml" -j "$j" --release --out "$out/release/$level" > "$log" 2>&1
  else
    log=$out/$level.log
    signoff run "signoff/$level.toml" -j "$j" --record > "$log" 2>&1
  fi
  status=$?
  verdict=$(tail -1 "$log")
  steps=$((steps + 1))
  note "$level ($kind): $verdict (exit $status)"
  if [[ $status -eq 0 && $verdict == "SIGNOFF PASS "* ]]; then return 0; fi
  failed=$((failed + 1))
  return 1
}

# ---------------------------------------------------------------- partitions
note "build of the partitions"
make --no-print-directory finish-tme_slice abstract-tme_slice > "$out/build-tme_slice.log" 2>&1 &
slice_pid=$!
make --no-print-directory finish-tme_entry abstract-tme_entry > "$out/build-tme_entry.log" 2>&1 &
entry_pid=$!
wait "$slice_pid"; count build-tme_slice $?
wait "$entry_pid"; count build-tme_entry $?

# Floorplan, pin sides and scan flops of each placed partition
for level in tme_slice tme_entry; do
  make --no-print-directory "check-floorplan-$level" > "$out/check-floorplan-$level.log" 2>&1
  count "check-floorplan-$level" $?
done

# ---------------------------------------------------------------- top, and the partitions' sign-off
# The partitions go first: the top's levels check reads their runs. They
# run one after the other, since each records into runs/signoff.csv.
(
  f=0
  signoff_level tme_slice "$partition_jobs" || f=$((f + 1))
  signoff_level tme_entry "$partition_jobs" || f=$((f + 1))
  if [[ -n $release ]]; then
    signoff_level tme_slice "$partition_jobs" release || f=$((f + 1))
    signoff_level tme_entry "$partition_jobs" release || f=$((f + 1))
  fi
  exit $f
) &
partitions_pid=$!
note "build of the top"
make --no-print-directory finish-tme_top abstract-tme_top > "$out/build-tme_top.log" 2>&1
count build-tme_top $?
# The subshell exits with the number of partitions not signed off; its
# notes are in the summary.
wait "$partitions_pid"
partitions_failed=$?
steps=$((steps + 2))
[[ -n $release ]] && steps=$((steps + 2))
failed=$((failed + partitions_failed))

# ---------------------------------------------------------------- top's sign-off and own checks
# The own checks run one after the other beside the top's sign-off.
(
  f=0
  for target in check-floorplan-tme_top check-floorplan-fault check-scan-shift flat-timing check-levels check-four-state check-passthrough; do
    if make --no-print-directory "$target" > "$out/$target.log" 2>&1; then
      echo "$(date -u +%H:%M:%S) $target: pass" | tee -a "$summary"
    else
      echo "$(date -u +%H:%M:%S) $target: FAIL, see $out/$target.log" | tee -a "$summary"
      f=$((f + 1))
    fi
  done
  exit $f
) &
checks_pid=$!
signoff_level tme_top "$jobs"
wait "$checks_pid"
checks_failed=$?
steps=$((steps + 7))
failed=$((failed + checks_failed))

# ---------------------------------------------------------------- hand-off
# Every view is written and read back, and timed against the recorded
# sign-off reports just written, beside the top's release run.
if [[ -n $release ]]; then
  ( signoff_level tme_top "$jobs" release ) &
  top_release_pid=$!
fi
make --no-print-directory handoff > "$out/handoff.log" 2>&1
count handoff $?
if [[ -n $release ]]; then
  wait "$top_release_pid"
  top_release_status=$?
  steps=$((steps + 1))
  ((top_release_status == 0)) || failed=$((failed + 1))
fi

note "$failed of $steps steps failed"
(( failed == 0 ))
