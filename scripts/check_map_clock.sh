#!/usr/bin/env bash
set -euo pipefail

check=check-map-clock
bench=tb/jawfish_ind_tb.sv
monitor=checks/map_clock_monitor.sv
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
# free-running ties the gate enable high, as release 1.0 clocked the SRAM. late-load puts one more
# register in front of read_capture, so the word buffer loads two edges after the read. read-setup inverts
# read_setup where it selects the read address in channel 5, as a survivor of the sign-off mutant check does:
# the address then follows read_word in every other cycle and holds through the set-up cycle.
case $damage in
  none) ;;
  free-running)
    damage_copy ind_map_ram.sv 1 -e 's/^\( *\)\.enable      (ce),$/\1.enable      (1'"'"'b1),/' ;;
  late-load)
    damage_copy ind_aligner.sv 3 \
      -e 's/^\( *\)logic        read_capture;$/\1logic        read_capture;\n\1logic        read_issued;/' \
      -e "s/^\( *\)read_capture <= 1'b0;$/\1{read_capture, read_issued} <= 2'b00;/" \
      -e 's/^\( *\)read_capture <= ram_ce & ~ram_we;$/\1{read_capture, read_issued} <= {read_issued, ram_ce \& ~ram_we};/' ;;
  read-setup)
    damage_copy ind_aligner.sv 1 \
      -e 's/^\( *\)end else if (read_setup) begin$/\1end else if (CHANNEL == 5 ? !read_setup : read_setup) begin/' ;;
  *) fail "unknown damage $damage" ;;
esac

# RUNS
# The top-level bench replays its own vectors, and the monitor is bound into each map memory wrapper. The run
# read_setup_load, if given, replays the vectors of scripts/make_map_clock_case.py.
total_edges=0
total_reset=0
total_loads=0
total_errors=0
pattern='^MAP CLOCK channel ([0-9]+) gated edges ([0-9]+) reset ([0-9]+) loads ([0-9]+) errors ([0-9]+)$'
failed=()
for run in "${runs[@]}"; do
  run_bench "$run"
  summaries=$(grep -E '^MAP CLOCK channel' "$log" 2> /dev/null || true)
  if [[ -z $summaries ]]; then
    failed+=("$run")
    echo "  $run: no monitor summary (exit $status), see $log"
    continue
  fi

  # CHANNEL SUMMARIES
  channels=0
  edges=0
  reset=0
  loads=0
  errors=0
  while read -r line; do
    [[ $line =~ $pattern ]] || fail "unparsed monitor line in $log: $line"
    ((channels += 1, edges += BASH_REMATCH[2], reset += BASH_REMATCH[3], loads += BASH_REMATCH[4],
      errors += BASH_REMATCH[5])) || true
  done <<< "$summaries"

  echo "  $run: $channels channels, $edges gated edges, $reset reset cycles, $loads loads, $errors errors," \
    "${bench_result:-no bench result}"
  if ((status != 0 || errors != 0 || channels != channels_expected || edges == 0 || reset == 0 || loads == 0)) \
    || [[ $bench_result != "BENCH PASS" ]]; then
    failed+=("$run")
    # First error of each kind, since the channels tend to fail alike
    grep -E '^(MISMATCH|CHECK|FAIL)|Error|ERROR' "$log" 2> /dev/null \
      | awk '{ kind = $0; gsub(/channel [0-9]+ edge [0-9]+/, "", kind) } !seen[kind]++' | head -4 | sed 's/^/    /' || true
  fi
  ((total_edges += edges, total_reset += reset, total_loads += loads, total_errors += errors)) || true
done

((${#failed[@]} == 0)) \
  || fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}) with $total_errors monitor errors, logs in $out"
echo "check-map-clock: PASS, ${#runs[@]} runs, $total_edges gated edges, $total_reset reset cycles and" \
  "$total_loads word-buffer loads checked"
