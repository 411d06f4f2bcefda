#!/usr/bin/env bash
set -euo pipefail

# Usage: mutant_equiv.sh prove FOLDER NETLIST UNIT START RTL...
#        mutant_equiv.sh synthesize NETLIST UNIT RTL...
# prove shows NETLIST equal to the RTL at the ports of UNIT, from any power-up state (START any) or from
# the states after a reset (START reset). synthesize writes a netlist of one unit for such a proof.
: "${DESIGN_NAME:?}" "${EQCHECK_LIBS:?}" "${NUM_CORES:?}" "${EQCHECK_WALL_S:?}"
action=$1
shift
root=$(pwd -P)

# UNIT NETLIST
# A unit is synthesized for area from the LVT cells, with the RVT view for its clock gate.
if [[ $action == synthesize ]]; then
  netlist=$1
  unit=$2
  shift 2
  lib_args=()
  for lib in $EQCHECK_LIBS; do
    [[ $lib == *_LVT_* || $lib == *SEQ_RVT* ]] && lib_args+=(--lib "$lib")
  done
  mkdir -p "$(dirname "$netlist")"
  "${GATESYN:-gatesyn}" --top "$unit" "${lib_args[@]}" --threads "$NUM_CORES" --same-polarity -o "$netlist" "$@" \
    > "$netlist.log" 2>&1 || { tail -20 "$netlist.log"; exit 5; }
  grep -E 'PROOF-001|FLOW-040' "$netlist.log" || true
  exit 0
fi
[[ $action == prove ]] || { echo "mutant_equiv.sh: unknown action $action" >&2; exit 5; }

folder=$1
netlist=$2
unit=$3
start=$4
shift 4

# TOP LEVEL
# The reset holds core_rst_n low for 4 core edges, two of them spent in its synchronizer.
if [[ $unit == "$DESIGN_NAME" ]]; then
  case $start in
    any) unset EQCHECK_RESET ;;
    reset)
      export EQCHECK_RESET="core_rst_n: 0"
      export EQCHECK_RESET_CYCLES=4 ;;
    *) echo "mutant_equiv.sh: unknown start $start" >&2; exit 5 ;;
  esac
  RTL_FILES="$*" exec "$root/tools/eqcheck.sh" "$netlist" "$folder"
fi

# ONE UNIT
# Every unit of the block has the ports clk, reset (active high) and scan_en.
[[ -s $netlist ]] || { echo "mutant_equiv.sh: no netlist at $netlist" >&2; exit 5; }
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
lib_args=()
for lib in $EQCHECK_LIBS; do lib_args+=(--lib "$(realpath "$lib")"); done
rtl=()
for file in "$@"; do rtl+=("$(realpath "$file")"); done
"${GATESYN:-gatesyn}" ref --top "$unit" "${lib_args[@]}" --threads "$NUM_CORES" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }
cp "$netlist" "$work/in/net.v"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "mutant_equiv.sh: the reference leaves values open, so its x is taken as any value"
fi
reset=""
case $start in
  any) ;;
  reset) reset="reset: {reset: 1}
reset_cycles: 2" ;;
  *) echo "mutant_equiv.sh: unknown start $start" >&2; exit 5 ;;
esac

libraries=$(for lib in $EQCHECK_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
$reset
threads: $NUM_CORES
budget_wall_s: $EQCHECK_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
grep -v 'is at work' run.log | tail -5
case $status in
  0) echo "EQUIVALENT: $netlist at $unit" ;;
  1) echo "NOT EQUIVALENT: $netlist at $unit (see $folder/run.log)" ;;
  2) echo "NO ANSWER: $netlist at $unit (see $folder/run.log)" ;;
  *) echo "EQCHECK FAILED TO RUN ($status): see $folder/run.log" ;;
esac
exit $status
