#!/usr/bin/env bash
set -euo pipefail

check=check-gate-reset
bench=tb/jawfish_ind_tb.sv
monitor="checks/gate_reset_monitor.sv checks/reset_clear_monitor.sv"
source "$(dirname "$0")/monitor_runs.sh"

# CHANNELS
# The level package among the RTL files gives the count.
channels_expected=""
for file in "${rtl[@]}"; do
  grep -q '^ *package ind_level_pkg;' "$file" || continue
  [[ -z $channels_expected ]] || fail "more than one level package among the RTL files"
  channels_expected=$(sed -n 's/^ *localparam int NUM_CHANNELS = \([0-9]*\);.*/\1/p' "$file")
  [[ $channels_expected =~ ^[1-9][0-9]*$ ]] || fail "no NUM_CHANNELS in the level package $file"
done
[[ -n $channels_expected ]] || fail "no level package (ind_level_pkg) among the RTL files"

# DAMAGED COPY
# output-gate drops the reset term from the enable of the blanker's output gate, which has no assertion of its own.
# The others plant survivors of the sign-off mutant check. code-stage-41 and code-stage-76 let one stage of the
# impulse line, and flag-stage-9 and flag-stage-16 one stage of the flag history, take the stage before it at
# a reset edge instead of zero. input-reset-value gives bit 45 of the input register a reset value of 1.
# window-held holds the kurtosis window flag stage5_in_window at 1 where it is read, and window-boundary sets
# it in the first cycle after a reset, so that the first wrap closes a window.
stage_held() {
  local file=$1 array=$2 stage=$3
  damage_copy "$file" 1 \
    -e "s/^\\( *\\)$array\\[k\\] <= '0;\$/\\1$array[k] <= (k == $stage) ? $array[$((stage - 1))] : '0;/"
}

case $damage in
  none) ;;
  output-gate)
    damage_copy ind_blanker.sv 1 \
      -e 's/^\( *\)\.enable      (stage_valid\[BLANK_STAGE\] | blk_valid | reset),$/\1.enable      (stage_valid[BLANK_STAGE] | blk_valid),/' ;;
  code-stage-41) stage_held ind_code.sv impulse_line 41 ;;
  code-stage-76) stage_held ind_code.sv impulse_line 76 ;;
  flag-stage-9) stage_held ind_blanker.sv flag_history 9 ;;
  flag-stage-16) stage_held ind_blanker.sv flag_history 16 ;;
  input-reset-value)
    damage_copy ind_input.sv 1 -e "s/^\\( *\\)in_data <= 48'd0;\$/\\1in_data <= 48'd0 ^ (48'd1 << 45);/" ;;
  window-held)
    damage_copy ind_kurtosis.sv 2 \
      -e 's/^\( *\)assign window_close = window_boundary & stage5_in_window;$/\1assign window_close = window_boundary \& (stage5_in_window | 1'"'"'b1);/' \
      -e 's/^\( *\)stage5_in_window <= stage5_in_window | window_boundary;$/\1stage5_in_window <= (stage5_in_window | 1'"'"'b1) | window_boundary;/' ;;
  window-boundary)
    damage_copy ind_kurtosis.sv 1 \
      -e 's/^\( *\)stage5_in_window <= stage5_in_window | window_boundary;$/\1stage5_in_window <= stage5_in_window | 1'"'"'b1;/' ;;
  *) fail "unknown damage $damage" ;;
esac

# RUNS
# The top-level bench replays its own vectors. One monitor is bound into every clock gate, and one each into the
# input register, the impulse line, the flag history and the kurtosis detector.
pattern='^GATE RESET ([^ ]+) domain (core|ring) exempt ([01]) reset cycles ([0-9]+) errors ([0-9]+)$'
clear_pattern='^RESET CLEAR ([^ ]+) unit (input|code|blanker|kurtosis) reset edges ([0-9]+) loaded ([0-9]+) cycles ([0-9]+) errors ([0-9]+)$'
clear_units=(input code blanker kurtosis)
gates_seen=""
total_cycles=0
total_errors=0
declare -A unit_loaded=() unit_edges=()
failed=()
for run in "${runs[@]}"; do
  run_bench "$run"
  summaries=$(grep -E '^GATE RESET .* domain ' "$log" 2> /dev/null || true)
  clear_summaries=$(grep -E '^RESET CLEAR ' "$log" 2> /dev/null | grep -v ':' || true)
  if [[ -z $summaries || -z $clear_summaries ]]; then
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

  # REGISTER SUMMARIES
  # Each unit once, with at least one reset edge.
  declare -A seen=()
  clear_errors=0
  while read -r line; do
    [[ $line =~ $clear_pattern ]] || fail "unparsed monitor line in $log: $line"
    unit=${BASH_REMATCH[2]}
    [[ -z ${seen[$unit]:-} ]] || fail "two monitors of unit $unit in $log"
    seen[$unit]=${BASH_REMATCH[3]}
    ((unit_edges[$unit] += BASH_REMATCH[3], unit_loaded[$unit] += BASH_REMATCH[4],
      clear_errors += BASH_REMATCH[6])) || true
  done <<< "$clear_summaries"
  missing=()
  for unit in "${clear_units[@]}"; do
    ((${seen[$unit]:-0} > 0)) || missing+=("$unit")
  done
  unset seen

  echo "  $run: $gates gates ($ring ring, $exempt map SRAM), $cycles gate cycles in reset, $errors errors;" \
    "register monitors $clear_errors errors; ${bench_result:-no bench result}"
  if ((status != 0 || errors != 0 || unreset != 0 || exempt != channels_expected || clear_errors != 0)) \
    || ((${#missing[@]})) || [[ $bench_result != "BENCH PASS" ]] || [[ -n $gates_seen && $gates != "$gates_seen" ]]; then
    failed+=("$run")
    ((unreset == 0)) || echo "    $unreset gates saw no reset cycle"
    ((${#missing[@]} == 0)) || echo "    no monitor or no reset edge for: ${missing[*]}"
    grep -E '^(GATE RESET .* in reset|RESET CLEAR [a-z]+:|MISMATCH|CHECK|FAIL)|Error|ERROR' "$log" 2> /dev/null \
      | head -4 | sed 's/^/    /' || true
  fi
  gates_seen=$gates
  ((total_cycles += cycles, total_errors += errors + clear_errors)) || true
done

((${#failed[@]} == 0)) \
  || fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}) with $total_errors monitor errors, logs in $out"

# The stage checks only mean something if some reset edge met marks in the line they watch.
for unit in code blanker kurtosis; do
  ((${unit_loaded[$unit]:-0} > 0)) || fail "no run loaded the $unit monitor (marks at a reset edge, or burst flags)"
done
echo "check-gate-reset: PASS, ${#runs[@]} runs, $gates_seen clock gates ($exempt map SRAM gates exempt)," \
  "$total_cycles gate cycles in reset checked; reset edges checked: input ${unit_edges[input]}," \
  "impulse line ${unit_edges[code]} (${unit_loaded[code]} with marks), flag history ${unit_edges[blanker]}" \
  "(${unit_loaded[blanker]} with flags), kurtosis ${unit_edges[kurtosis]} (${unit_loaded[kurtosis]} burst flags)"
