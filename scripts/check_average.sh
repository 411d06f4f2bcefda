#!/usr/bin/env bash
set -euo pipefail

check=check-average
bench=tb/jawfish_ind_tb.sv
monitor=checks/average_monitor.sv
source "$(dirname "$0")/monitor_runs.sh"

# DAMAGED COPY
# average-bit12 inverts bit 12 of the value that the average loads in each IIR update, as the sign-off mutant
# of ind_envelope.sv line 136 does.
case $damage in
  none) ;;
  average-bit12)
    damage_copy ind_envelope.sv 1 -e "s/^\( *\)average <= average_next;$/\1average <= average_next ^ 38'h1000;/" ;;
  *) fail "unknown damage $damage" ;;
esac

# RUNS
# The bench replays each run with the monitor bound into the envelope detector. The run average_track
# (--case) replays the vectors of scripts/make_average_case.py.
total_cycles=0
total_updates=0
total_near=0
failed=()
for run in "${runs[@]}"; do
  run_bench "$run"
  summary=$(grep -E '^AVERAGE cycles' "$log" 2> /dev/null || true)
  if [[ $(wc -l <<< "$summary") -ne 1 || -z $summary ]]; then
    failed+=("$run")
    echo "  $run: no monitor summary (exit $status), see $log"
    continue
  fi
  read -r _ _ cycles _ updates _ near _ errors <<< "$summary"
  echo "  $run: $cycles cycles, $updates average updates, $near cycles near the threshold, $errors errors," \
    "${bench_result:-no bench result}"
  if ((status != 0 || errors != 0)) || [[ $bench_result != "BENCH PASS" ]]; then
    failed+=("$run")
    grep -E '^(AVERAGE cycle |MISMATCH|CHECK|FAIL)|Error|ERROR' "$log" 2> /dev/null | head -4 | sed 's/^/    /' || true
  fi
  ((total_cycles += cycles, total_updates += updates, total_near += near)) || true
done

((${#failed[@]} == 0)) || fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}), logs in $out"
((total_updates > 0 && total_near > 0)) \
  || fail "the runs never updated the average or never came near the threshold ($total_updates updates, $total_near near)"
echo "check-average: PASS, ${#runs[@]} runs, $total_cycles cycles checked, $total_updates average updates," \
  "$total_near cycles near the threshold"
