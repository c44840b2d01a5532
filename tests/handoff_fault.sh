#!/usr/bin/env bash
# ============================================================================
# handoff_fault.sh
# Hand-off read-back run on broken slice views
# ============================================================================
# Each case links the slice's views from make handoff into a folder of its
# own, breaks one of them and runs the read-back of the functional mode at
# SS, which must fail with the case's message. Any other outcome fails.

set -uo pipefail

handoff=$(realpath "${HANDOFF_DIR:?HANDOFF_DIR names the hand-off folder}")
fault_dir=${HANDOFF_FAULT_DIR:?HANDOFF_FAULT_DIR names the folder for the cases}
views=$handoff/tme_slice
status=0

if [ ! -s "$views/tme_slice.func.SS.sdc" ]; then
  echo "handoff-fault FAIL: no hand-off views of tme_slice in $handoff"
  exit 1
fi

# case, message the read-back must give
cases=(
  "sdc|does not stand alone"
  "spef|missing views"
  "cell|LEF master BUFx2_ASAP7_75t_Q not found"
)

for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  dir=$fault_dir/$name
  rm -rf "$dir"
  mkdir -p "$dir/tme_slice" "$dir/readback"
  ln -s "$views"/* "$dir/tme_slice/"

  case $name in
    sdc)
      rm "$dir/tme_slice/tme_slice.func.SS.sdc"
      cp tests/cases/handoff_outside_path.sdc "$dir/tme_slice/tme_slice.func.SS.sdc" ;;
    spef)
      rm "$dir/tme_slice/tme_slice_SS.spef" ;;
    cell)
      # One buffer of the netlist names a master that no LEF holds.
      rm "$dir/tme_slice/tme_slice.v"
      sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /' "$views/tme_slice.v" > "$dir/tme_slice/tme_slice.v" ;;
  esac

  LEVEL=tme_slice MODE=func CORNER=SS HANDOFF_DIR=$dir \
    openroad -no_init -no_splash -threads 1 -exit flow/handoff_read.tcl > "$dir/read.log" 2>&1
  code=$?
  if [ "$code" -ne 0 ] && grep -q "$expected" "$dir/read.log"; then
    echo "handoff-fault: $name case fails as it must: $(grep -m1 -A1 "$expected" "$dir/read.log" | tail -1)"
  else
    echo "handoff-fault FAIL: the $name case gave status $code, see $dir/read.log"
    status=1
  fi
done

[ "$status" -eq 0 ] && echo "handoff-fault PASS: the read-back fails on each broken view"
exit "$status"
