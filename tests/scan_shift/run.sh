#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan shift simulation through every chain of a level
# ============================================================================
# run.sh LEVEL [--netlist MODULE=FILE]... [--report MODULE=FILE]...
#        [--fault FILE] [--case NAME]
# Exit 0 when every chain shifts at its reported length and every flop is in
# a chain, 1 when one does not, 2 when the run cannot be made or ends early.

set -uo pipefail
cd "${BASH_SOURCE[0]%/*}/../.."

cannot_run() {
  echo "SCAN-SHIFT CANNOT RUN: $*"
  exit 2
}

level=${1:-}
[[ -n $level ]] || cannot_run "no level given"
shift

declare -A netlists reports
fault_file=""
case_name=""
while (( $# )); do
  case $1 in
    --netlist) netlists[${2%%=*}]=${2#*=}; shift 2 ;;
    --report)  reports[${2%%=*}]=${2#*=}; shift 2 ;;
    --fault)   fault_file=$2; shift 2 ;;
    --case)    case_name=$2; shift 2 ;;
    *)         cannot_run "unknown argument $1" ;;
  esac
done

seconds=${SCAN_SHIFT_SECONDS:-3600}

# ---------------------------------------------------------------- tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || cannot_run "FLOW_HOME is not set"

# A level that holds partitions as cells is given their netlists as well.
modules=$level
for module in "${!netlists[@]}"; do
  [[ $module == "$level" ]] || modules+=" $module"
done

netlist_arguments=()
report_arguments=()
for module in $modules; do
  netlist=${netlists[$module]:-build/$module/6_final.v}
  report=${reports[$module]:-build/$module/reports/5_1_scan_chains.rpt}
  [[ -s $netlist ]] || cannot_run "missing netlist $netlist"
  [[ -s $report ]] || cannot_run "missing chain report $report"
  netlist_arguments+=(--netlist "$module=$netlist")
  report_arguments+=(--report "$module=$report")
done

kit=$FLOW_HOME/platforms/asap7
cell_models=()
for group in AO OA SIMPLE INVBUF; do
  cell_models+=("$kit/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
cell_models+=("$kit/verilog/stdcell/empty.v" tests/scan_shift/cells.v tests/models/fakeram_256x128.v)
liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for file in "${cell_models[@]}" "${liberty[@]}" tests/scan_shift/scan_chains.py; do
  [[ -s $file ]] || cannot_run "missing $file"
done

# ---------------------------------------------------------------- work folder
if [[ -n $fault_file ]]; then
  [[ -s $fault_file ]] || cannot_run "missing $fault_file"
  case_name=${case_name:-$(basename "${fault_file%.*}")}
fi
work=build/checks/scan_shift/$level${case_name:+_$case_name}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# ---------------------------------------------------------------- chains and testbench
python3 tests/scan_shift/scan_chains.py prepare --level "$level" --work "$work" \
  "${netlist_arguments[@]}" "${report_arguments[@]}" --liberty "${liberty[@]}" \
  ${fault_file:+--fault "$fault_file"} | tee "$work/prepare.log"
status=${PIPESTATUS[0]}
(( status == 0 )) || exit 2

# ---------------------------------------------------------------- compile and run
mapfile -t netlist_copies < "$work/netlists.txt"
iverilog -g2012 -s scan_shift_tb -o "$work/bench.vvp" "$work/scan_shift_tb.v" \
  "${netlist_copies[@]}" "${cell_models[@]}" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; cannot_run "Icarus compile failed, see $work/compile.log"; }
echo "compiled in $((SECONDS - start)) s"

( cd "$work" && timeout "$seconds" vvp -n bench.vvp > sim.log 2>&1 )
status=$?
(( status == 124 )) && cannot_run "simulation timed out after $seconds s"
(( status == 0 )) || cannot_run "vvp ended with status $status, see $work/sim.log"
grep -q '^SCAN-SHIFT SIMULATION DONE' "$work/sim.log" || cannot_run "the simulation ended early"
echo "simulated in $((SECONDS - start)) s, files in $work"

# ---------------------------------------------------------------- verdict
python3 tests/scan_shift/scan_chains.py judge --work "$work" | tee "$work/verdict.txt"
exit "${PIPESTATUS[0]}"
