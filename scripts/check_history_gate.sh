#!/usr/bin/env bash
set -euo pipefail

check=check-history-gate
bench=tb/jawfish_ind_tb.sv
monitor=tb/checks/history_gate_monitor.sv
source "$(dirname "$0")/monitor_runs.sh"

# DAMAGED COPY
# never-close inverts bit 0 of the idle counter's next value outside valid cycles, as the mutant of
# ind_envelope.sv line 35 does, so the counter stays at 0. reset-one inverts bit 0 of the counter's reset
# value, as the mutant of line 33 does, so the gate closes after 15 idle cycles when they follow a reset;
# only the run reset_idle (--case) has such cycles. early-close lets the gate close after 15 idle cycles
# instead of 16.
case $damage in
  none) ;;
  never-close)
    damage_copy ind_envelope.sv 2 -e 's/^\( *\)end else if (!quiet_cycles\[4\]) begin$/\1end else begin/' \
      -e "s/^\( *\)quiet_cycles <= quiet_cycles + 5'd1;$/\1quiet_cycles <= (quiet_cycles[4] ? quiet_cycles : quiet_cycles + 5'd1) ^ 5'd1;/" ;;
  reset-one)
    damage_copy ind_envelope.sv 1 \
      -e "/^ *if (reset) begin$/,/^ *end else if (sq_valid) begin$/s/^\( *\)quiet_cycles <= 5'd0;$/\1quiet_cycles <= 5'd1;/" ;;
  early-close)
    damage_copy ind_envelope.sv 1 \
      -e "s/^\( *\)assign history_enable = reset | sq_valid | ~quiet_cycles\[4\];$/\1assign history_enable = reset | sq_valid | (quiet_cycles < 5'd15);/" ;;
  *) fail "unknown damage $damage" ;;
esac

# RUNS
# The top-level bench replays its own vectors, and the monitor is bound into the envelope detector. The run
# reset_idle, if given, replays the vectors of scripts/make_history_gate_case.py.
total_cycles=0
total_reset=0
total_closed=0
total_closings=0
total_reopenings=0
failed=()
for run in "${runs[@]}"; do
  run_bench "$run"
  summary=$(grep -E '^HISTORY GATE cycles' "$log" 2> /dev/null || true)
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
