#!/usr/bin/env bash
# ============================================================================
# handoff.sh
# Hand-off views of every level, written and read back
# ============================================================================

set -euo pipefail

views=${VIEWS:?VIEWS names the folder of the final views}
handoff=${HANDOFF_DIR:?HANDOFF_DIR names the output folder}
signoff=${SIGNOFF_DIR:?SIGNOFF_DIR names the folder of the sign-off reports}
levels=${LEVELS:-tme_slice tme_entry tme_top}
jobs=${HANDOFF_JOBS:-3}
threads=${HANDOFF_THREADS:-1}
modes="func shift"
corners="SS TT FF"
openroad="openroad -no_init -no_splash -threads $threads -exit"

export VIEWS=$views HANDOFF_DIR=$handoff FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Each level's folder is emptied below, so it must not be one of the views'.
if [ "$(realpath -m "$handoff")" = "$(realpath -m "$views")" ]; then
  echo "[handoff] HANDOFF_DIR must not be the views' folder $views"
  exit 1
fi

logs=$handoff/logs
mkdir -p "$logs" "$handoff/readback"

# ============================================================================
# Sessions
# ============================================================================

# Runs each "name command" line of standard input, up to $jobs at a time,
# each with its log. Every session runs, and the step fails after the last
# one if any failed. Any error or warning fails its session, but for two
# that are expected: a physical-only cell has no Liberty, and the register
# port's crossings between clk_csr and clk_match, which carry a path delay
# bound, have no common period.
run_sessions() {
  local step=$1 status=0 running=0 name command
  while read -r name command; do
    [ -n "$name" ] || continue
    (
      start=$(date +%s)
      if ! env $command > "$logs/$name.log" 2>&1; then
        echo "[handoff] $name failed: $(grep -m1 -E '^(Error|\[ERROR)' "$logs/$name.log" || tail -1 "$logs/$name.log")"
        exit 1
      fi
      if grep -E '^\[(ERROR|WARNING)' "$logs/$name.log" \
           | grep -v -E 'ORD-2011\] LEF master (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) has no liberty cell' \
           | grep -v -E 'STA-1010\] No common period was found between clocks clk_match and clk_csr' \
           > "$logs/$name.warnings"; then
        echo "[handoff] $name: $(wc -l < "$logs/$name.warnings") errors or warnings, see $logs/$name.warnings"
        exit 1
      fi
      rm -f "$logs/$name.warnings"
      echo "[handoff] $name done in $(( $(date +%s) - start )) s"
    ) &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || status=1
      running=$((running - 1))
    fi
  done
  while [ "$running" -gt 0 ]; do
    wait -n || status=1
    running=$((running - 1))
  done
  if [ "$status" -ne 0 ]; then
    echo "[handoff] $step failed"
    return 1
  fi
}

# ============================================================================
# Copies
# ============================================================================

for level in $levels; do
  out=$handoff/$level
  mkdir -p "$out"
  rm -f "$out"/*
  for pair in "6_final.gds $level.gds" "6_final.v $level.v" "abstract/$level.lef $level.lef" \
              "abstract/${level}_SS.lib ${level}_SS.lib" "abstract/${level}_TT.lib ${level}_TT.lib" \
              "abstract/${level}_FF.lib ${level}_FF.lib"; do
    set -- $pair
    if [ ! -s "$views/$level/$1" ]; then
      echo "[handoff] missing view $views/$level/$1"
      exit 1
    fi
    cp "$views/$level/$1" "$out/$2"
  done
done
rm -f "$handoff"/readback/*

# ============================================================================
# Parasitics, constraints and read-back
# ============================================================================

for level in $levels; do
  for corner in $corners; do
    echo "spef_${level}_$corner LEVEL=$level CORNER=$corner $openroad flow/handoff_spef.tcl"
  done
done | run_sessions "extraction"

for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      echo "sdc_${level}_${mode}_$corner LEVEL=$level MODE=$mode CORNER=$corner $openroad flow/handoff_sdc.tcl"
    done
  done
done | run_sessions "SDC writer"

for level in $levels; do
  echo "macro_$level LEVEL=$level $openroad flow/handoff_macro.tcl"
  for mode in $modes; do
    for corner in $corners; do
      echo "read_${level}_${mode}_$corner LEVEL=$level MODE=$mode CORNER=$corner $openroad flow/handoff_read.tcl"
    done
  done
done | run_sessions "read-back"

# ============================================================================
# Against sign-off
# ============================================================================

LEVELS="$levels" SIGNOFF_DIR=$signoff tclsh flow/handoff_table.tcl
