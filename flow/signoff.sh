#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off run of every level and own checks
# ============================================================================
# Run from the repository root by 'make signoff', after the views are built.
# Every step runs, and the script fails unless every level says SIGNOFF PASS
# and every own check passes.

set -uo pipefail
cd "${BASH_SOURCE[0]%/*}/.."

jobs=${SIGNOFF_JOBS:-8}
summary=build/signoff/summary.txt
mkdir -p build/signoff
: > "$summary"
failed=0

note() {
  echo "$*" | tee -a "$summary"
}

# ---------------------------------------------------------------- sign-off command
# The partitions go first: the top's levels check reads their runs.
for level in tme_slice tme_entry tme_top; do
  log=build/signoff/$level.log
  signoff run "signoff/$level.toml" -j "$jobs" --record > "$log" 2>&1
  status=$?
  verdict=$(tail -1 "$log")
  note "$level: $verdict (exit $status)"
  # The command's last line names the level and its counts after the
  # verdict: "SIGNOFF PASS tme_top: 29 passed; ..." (run E1 counted every
  # level as failed while this compared the whole line).
  [[ $status -eq 0 && $verdict == "SIGNOFF PASS "* ]] || failed=$((failed + 1))
done

# ---------------------------------------------------------------- own checks
for target in check-scan-shift flat-timing check-levels check-four-state check-passthrough; do
  log=build/signoff/$target.log
  if make --no-print-directory "$target" > "$log" 2>&1; then
    note "$target: pass"
  else
    note "$target: FAIL, see $log"
    failed=$((failed + 1))
  fi
done

note "$failed of $((3 + 5)) steps failed"
(( failed == 0 ))
