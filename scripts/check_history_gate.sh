#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check-history-gate: FAIL, $*"
  exit 1
}

out=""
damage=none
rtl=()
models=()
runs=()
while (($#)); do
  (($# >= 2)) || fail "no value for $1"
  case $1 in
    --out) out=$2 ;;
    --rtl) rtl+=("$2") ;;
    --model) models+=("$2") ;;
    --run) runs+=("$2") ;;
    --damage) damage=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

bench=tb/jawfish_ind_tb.sv
monitor=tb/checks/history_gate_monitor.sv
read -r -a simulator <<< "${FOUR_STATE_SIM:-}"
((${#simulator[@]})) || fail "FOUR_STATE_SIM names no simulator command"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
[[ -n $out ]] || fail "no --out folder"
((${#rtl[@]})) || fail "no --rtl files"
((${#runs[@]})) || fail "no --run names"
for file in "${rtl[@]}" "${models[@]}" $bench $monitor; do
  [[ -s $file ]] || fail "no file at $file"
done
mkdir -p "$out"

# DAMAGED COPY
# never-close inverts bit 0 of the idle counter's next value outside valid cycles, as the mutant of
# ind_envelope.sv line 35 does, so the counter stays at 0. early-close lets the gate close after 15 idle
# cycles instead of 16.
case $damage in
  none) ;;
  never-close)
    expressions=(-e 's/^\( *\)end else if (!quiet_cycles\[4\]) begin$/\1end else begin/'
      -e "s/^\( *\)quiet_cycles <= quiet_cycles + 5'd1;$/\1quiet_cycles <= (quiet_cycles[4] ? quiet_cycles : quiet_cycles + 5'd1) ^ 5'd1;/")
    changed=2 ;;
  early-close)
    expressions=(-e "s/^\( *\)assign history_enable = reset | sq_valid | ~quiet_cycles\[4\];$/\1assign history_enable = reset | sq_valid | (quiet_cycles < 5'd15);/")
    changed=1 ;;
  *) fail "unknown damage $damage" ;;
esac
if [[ $damage != none ]]; then
  mkdir -p "$out/damaged"
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == ind_envelope.sv ]]; then
      sed "${expressions[@]}" "${rtl[$index]}" > "$out/damaged/ind_envelope.sv"
      lines=$(diff "${rtl[$index]}" "$out/damaged/ind_envelope.sv" | grep -c '^>' || true)
      ((lines == changed)) || fail "the idle counter was not found as expected in ${rtl[$index]}"
      rtl[$index]=$out/damaged/ind_envelope.sv
      echo "check-history-gate: damaged copy ($damage): $out/damaged/ind_envelope.sv"
    fi
  done
  [[ -s $out/damaged/ind_envelope.sv ]] || fail "no ind_envelope.sv among the RTL files"
fi

# RUNS
# The top-level bench replays its own vectors, and the monitor is bound into the envelope detector.
list=$out/files.f
printf '%s\n' "${rtl[@]}" "${models[@]}" $bench $monitor > "$list"
total_cycles=0
total_reset=0
total_closed=0
total_closings=0
total_reopenings=0
failed=()
for run in "${runs[@]}"; do
  log=$out/${run}_$damage.log
  rm -f "$log"
  status=0
  timeout 300 "${simulator[@]}" "$list" jawfish_ind_tb "$log" "+test=$run" || status=$?
  ((status != 124)) || fail "run $run took over 300 s, see $log"

  summary=$(grep -E '^HISTORY GATE cycles' "$log" 2> /dev/null || true)
  bench_result=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null || true)
  if [[ $(wc -l <<< "$summary") -ne 1 || -z $summary ]]; then
    failed+=("$run")
    echo "  $run: no monitor summary (exit $status), see $log"
    continue
  fi
  read -r _ _ _ cycles _ reset _ closed _ closings _ reopenings _ errors <<< "$summary"
  echo "  $run: $cycles cycles, $reset in reset, $closed closed, $closings closings, $reopenings reopenings," \
    "$errors errors, ${bench_result:-no bench result}"
  if ((status != 0 || errors != 0)) || [[ $bench_result != "BENCH PASS" ]]; then
    failed+=("$run")
    grep -E '^(HISTORY GATE cycle |MISMATCH|CHECK|FAIL)|Error|ERROR' "$log" 2> /dev/null | head -4 | sed 's/^/    /' || true
  fi
  ((total_cycles += cycles, total_reset += reset, total_closed += closed, total_closings += closings,
    total_reopenings += reopenings)) || true
done

((${#failed[@]} == 0)) || fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}), logs in $out"
((total_reset > 0 && total_closings > 0 && total_reopenings > 0)) \
  || fail "the runs never closed and reopened the gate or never reset ($total_closings closings, $total_reopenings reopenings, $total_reset reset cycles)"
echo "check-history-gate: PASS, ${#runs[@]} runs, $total_cycles cycles checked, $total_reset in reset," \
  "gate closed $total_closings times for $total_closed cycles and reopened $total_reopenings times"
