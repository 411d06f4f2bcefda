#!/usr/bin/env bash
set -euo pipefail

check=check-hold-clear
bench=tb/jawfish_ind_tb.sv
monitor=checks/hold_clear_monitor.sv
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
# hold-reset-bit4 gives the burst hold count of channel 5 a reset value of 16, as the sign-off mutant of its
# memory write does. The widened codes of the 8 cycles after a reset then go only into map words that are
# never counted, so no port of the block shows the change.
case $damage in
  none) ;;
  hold-reset-bit4)
    damage_copy ind_aligner.sv 1 \
      -e "s/^\\( *\\)hold_count\\[1\\] <= '0;\$/\\1hold_count[1] <= (CHANNEL == 5) ? 12'h010 : 12'h000;/" ;;
  *) fail "unknown damage $damage" ;;
esac

# RUNS
# The top-level bench replays its own vectors, with one monitor bound into each channel's aligner.
pattern='^HOLD CLEAR ([^ ]+) reset edges ([0-9]+) loaded ([0-9]+) errors ([0-9]+)$'
total_edges=0
total_loaded=0
total_errors=0
failed=()
for run in "${runs[@]}"; do
  run_bench "$run"
  summaries=$(grep -E '^HOLD CLEAR .* reset edges ' "$log" 2> /dev/null || true)
  if [[ -z $summaries ]]; then
    failed+=("$run")
    echo "  $run: no monitor summary (exit $status), see $log"
    continue
  fi
  aligners=0
  edges=0
  loaded=0
  errors=0
  while read -r line; do
    [[ $line =~ $pattern ]] || fail "unparsed monitor line in $log: $line"
    ((aligners += 1, edges += BASH_REMATCH[2], loaded += BASH_REMATCH[3], errors += BASH_REMATCH[4])) || true
  done <<< "$summaries"
  echo "  $run: $aligners aligners, $edges reset edges, $loaded with counts above zero, $errors errors," \
    "${bench_result:-no bench result}"
  if ((status != 0 || errors != 0 || aligners != channels_expected)) || [[ $bench_result != "BENCH PASS" ]]; then
    failed+=("$run")
    ((aligners == channels_expected)) || echo "    $aligners monitors for $channels_expected channels"
    grep -E '^(MISMATCH|CHECK|FAIL)|Error|ERROR' "$log" 2> /dev/null | head -4 | sed 's/^/    /' || true
  fi
  ((total_edges += edges, total_loaded += loaded, total_errors += errors)) || true
done

((${#failed[@]} == 0)) \
  || fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}) with $total_errors monitor errors, logs in $out"
((total_loaded > 0)) || fail "no reset edge met a hold count above zero ($total_edges reset edges)"
echo "check-hold-clear: PASS, ${#runs[@]} runs, $total_edges reset edges at $channels_expected aligners," \
  "$total_loaded of them with hold counts above zero"
