#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset simulation of tme_top in Icarus
# ============================================================================
# run.sh [PATCH]: exit 0 when every control output is known, 1 when one is
# unknown, 2 when the run cannot be made or ends early. FOUR_STATE_DESIGN
# names another design file (the ECO's patched copy) and FOUR_STATE_CASE
# the work folder's name for it.

set -uo pipefail
cd "${BASH_SOURCE[0]%/*}/../.."

patch_file=${1:-}
cycles=${FOUR_STATE_CYCLES:-500}
design=${FOUR_STATE_DESIGN:-design.json}
seconds=${FOUR_STATE_SECONDS:-1800}

cannot_run() {
  echo "FOUR-STATE CANNOT RUN: $*"
  exit 2
}

# ---------------------------------------------------------------- tools and inputs
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || cannot_run "FLOW_HOME is not set"

cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/four_state/tme_four_state_tb.v
sram_model=tests/models/fakeram_256x128.v
for file in "$design" "$bench" "$sram_model" "$cell_models" tests/four_state/convert.tcl; do
  [[ -s $file ]] || cannot_run "missing $file"
done

top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
  || cannot_run "$design has no top"
rtl_files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || cannot_run "$design has no file list"

# ---------------------------------------------------------------- work folder
if [[ -n $patch_file ]]; then
  [[ -s $patch_file ]] || cannot_run "missing $patch_file"
  command -v patch > /dev/null || cannot_run "patch not found"
  case_name=$(basename "$patch_file" .patch)
else
  case_name=${FOUR_STATE_CASE:-design}
fi
work=build/checks/four_state/$case_name
rm -rf "$work"
mkdir -p "$work"

# A patch is applied to a copy of the sources, never to the checkout.
if [[ -n $patch_file ]]; then
  copied=""
  for file in $rtl_files; do
    mkdir -p "$work/src/$(dirname "$file")"
    cp "$file" "$work/src/$file" || cannot_run "cannot copy $file"
    copied+=" $work/src/$file"
  done
  patch -p1 --batch --forward -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 \
    || cannot_run "$patch_file does not apply, see $work/patch.log"
  rtl_files=$copied
fi

start=$SECONDS

# ---------------------------------------------------------------- conversion
netlist=$work/${top}_proc.v
TOP=$top OUTPUT_FILE=$netlist RTL_FILES="$rtl_files" \
  yosys -q -l "$work/convert.log" -c tests/four_state/convert.tcl > /dev/null 2>&1 \
  || cannot_run "Yosys conversion failed, see $work/convert.log"
[[ -s $netlist ]] || cannot_run "Yosys wrote no netlist"

# The kit's Verilog models cover the RVT cells only. Other flavours are
# simulated as their RVT twins, which have the same function.
sed -i -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL|SRAM)\b/\1_ASAP7_75t_R/g' "$netlist"

# ---------------------------------------------------------------- compile and run
iverilog -g2012 -s tme_four_state_tb -o "$work/bench.vvp" \
  "$bench" "$netlist" "$sram_model" "$cell_models" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; cannot_run "Icarus compile failed, see $work/compile.log"; }

timeout "$seconds" vvp -n "$work/bench.vvp" "+cycles=$cycles" > "$work/sim.log" 2>&1
status=$?
echo "run time $((SECONDS - start)) s" >> "$work/sim.log"
grep -E '^(FOUR-STATE|clk_|ready after|outputs before)' "$work/sim.log"
echo "run time $((SECONDS - start)) s, log in $work/sim.log"

# ---------------------------------------------------------------- verdict
# The bench prints its counts only when it reaches the end of the run.
(( status == 0 )) || cannot_run "vvp ended with status $status"
grep -q '^clk_match cycles checked' "$work/sim.log" || cannot_run "the simulation ended early"
if grep -q '^FOUR-STATE FAIL' "$work/sim.log"; then
  exit 1
fi
[[ $(grep -E '^FOUR-STATE (PASS|FAIL|X)' "$work/sim.log" | tail -1) == "FOUR-STATE PASS" ]] \
  || cannot_run "no verdict in $work/sim.log"
exit 0
