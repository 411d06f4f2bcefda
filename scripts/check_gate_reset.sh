#!/usr/bin/env bash
set -euo pipefail

check=check-gate-reset
bench=tb/jawfish_ind_tb.sv
monitor=checks/gate_reset_monitor.sv
source "$(dirname "$0")/monitor_runs.sh"

channels_expected=$(sed -n 's/^ *parameter int NUM_CHANNELS = \([0-9]*\).*/\1/p' rtl/jawfish_ind.sv)
[[ $channels_expected =~ ^[0-9]+$ ]] || fail "NUM_CHANNELS not found in rtl/jawfish_ind.sv"

# DAMAGED COPY
# output-gate drops the reset term from the enable of the blanker's output gate, which has no assertion of its own.
case $damage in
  none) ;;
  output-gate)
    damage_copy ind_blanker.sv 1 \
      -e 's/^\( *\)\.enable      (stage_valid\[BLANK_STAGE\] | blk_valid | reset),$/\1.enable      (stage_valid[BLANK_STAGE] | blk_valid),/' ;;
  *) fail "unknown damage $damage" ;;
esac

# RUNS
# The top-level bench replays its own vectors, and the monitor is bound into every clock gate.
pattern='^GATE RESET ([^ ]+) domain (core|ring) exempt ([01]) reset cycles ([0-9]+) errors ([0-9]+)$'
gates_seen=""
total_cycles=0
total_errors=0
failed=()
for run in "${runs[@]}"; do
  run_bench "$run"
  summaries=$(grep -E '^GATE RESET .* domain ' "$log" 2> /dev/null || true)
  if [[ -z $summaries ]]; then
    failed+=("$run")
    echo "  $run: no monitor summary (exit $status), see $log"
    continue
  fi

  # GATE SUMMARIES
  gates=0
  ring=0
  exempt=0
  unreset=0
  cycles=0
  errors=0
  while read -r line; do
    [[ $line =~ $pattern ]] || fail "unparsed monitor line in $log: $line"
    ((gates += 1, cycles += BASH_REMATCH[4], errors += BASH_REMATCH[5])) || true
    [[ ${BASH_REMATCH[2]} == ring ]] && ((ring += 1))
    if ((BASH_REMATCH[3])); then
      ((exempt += 1))
    elif ((BASH_REMATCH[4] == 0)); then
      ((unreset += 1))
    fi
  done <<< "$summaries"

  echo "  $run: $gates gates ($ring ring, $exempt map SRAM), $cycles gate cycles in reset, $errors errors," \
    "${bench_result:-no bench result}"
  if ((status != 0 || errors != 0 || unreset != 0 || exempt != channels_expected)) \
    || [[ $bench_result != "BENCH PASS" ]] || [[ -n $gates_seen && $gates != "$gates_seen" ]]; then
    failed+=("$run")
    ((unreset == 0)) || echo "    $unreset gates saw no reset cycle"
    grep -E '^(GATE RESET .* in reset|MISMATCH|CHECK|FAIL)|Error|ERROR' "$log" 2> /dev/null | head -4 | sed 's/^/    /' || true
  fi
  gates_seen=$gates
  ((total_cycles += cycles, total_errors += errors)) || true
done

((${#failed[@]} == 0)) \
  || fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}) with $total_errors monitor errors, logs in $out"
echo "check-gate-reset: PASS, ${#runs[@]} runs, $gates_seen clock gates ($exempt map SRAM gates exempt)," \
  "$total_cycles gate cycles in reset checked"
