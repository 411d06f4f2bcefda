#!/usr/bin/env bash
set -euo pipefail

netlist=$1
folder=$2
: "${DESIGN_NAME:?}" "${RTL_FILES:?}" "${EQCHECK_LIBS:?}" "${NUM_CORES:?}" "${EQCHECK_WALL_S:?}"
[[ -s $netlist ]] || { echo "eqcheck.sh: no netlist at $netlist" >&2; exit 1; }

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with
# every input one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
root=$(pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

lib_args=()
for lib in $EQCHECK_LIBS; do lib_args+=(--lib "$(realpath "$lib")"); done
rtl=()
for file in $RTL_FILES; do rtl+=("$root/$file"); done

# REFERENCE
# The scan outputs are driven only after stitching, so they leave both designs.
"${GATESYN:-gatesyn}" ref --top "$DESIGN_NAME" "${lib_args[@]}" --remove-port scan_out --threads "$NUM_CORES" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
python3 "$root/scripts/drop_ports.py" --port scan_out "$netlist" "$work/unfolded.v"

# eqcheck found no relation for the flag clones of the layout flow in any mode (INCONCLUSIVE after 870 s
# under mode reset). Each clone is held to share its source's data, clock and scan enable, and is folded
# into it, so that eqcheck proves everything else.
python3 "$root/scripts/fold_clones.py" --report "$work/clones.txt" "$work/unfolded.v" "$work/in/net.v"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck.sh: the reference leaves values open, so its x is taken as any value:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -20
fi

# A named reset limits the proof to the states that both designs reach from it.
reset=""
if [[ -n ${EQCHECK_RESET:-} ]]; then
  reset="reset: {$EQCHECK_RESET}
reset_cycles: ${EQCHECK_RESET_CYCLES:?}"
fi

hints=""
if [[ -n ${EQCHECK_HINTS:-} && -d $EQCHECK_HINTS ]]; then
  cp -r "$EQCHECK_HINTS" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# JOB
libraries=$(for lib in $EQCHECK_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
$reset
$hints
threads: $NUM_CORES
budget_wall_s: $EQCHECK_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "EQUIVALENT: $netlist" ;;
  1) echo "NOT EQUIVALENT: $netlist (see $folder/run.log)" ;;
  2) echo "NO ANSWER: $netlist (see $folder/run.log)" ;;
  *) echo "EQCHECK FAILED TO RUN ($status): see $folder/run.log" ;;
esac
exit $status
