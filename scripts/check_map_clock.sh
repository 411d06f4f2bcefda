#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check-map-clock: FAIL, $*"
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
monitor=checks/map_clock_monitor.sv
channels_expected=$(sed -n 's/^ *parameter int NUM_CHANNELS = \([0-9]*\).*/\1/p' rtl/jawfish_ind.sv)
read -r -a simulator <<< "${FOUR_STATE_SIM:-}"
((${#simulator[@]})) || fail "FOUR_STATE_SIM names no simulator command"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
[[ -n $out ]] || fail "no --out folder"
((${#rtl[@]})) || fail "no --rtl files"
((${#runs[@]})) || fail "no --run names"
for file in "${rtl[@]}" "${models[@]}" $bench $monitor; do
  [[ -s $file ]] || fail "no file at $file"
done
[[ $channels_expected =~ ^[0-9]+$ ]] || fail "NUM_CHANNELS not found in rtl/jawfish_ind.sv"
mkdir -p "$out"

# DAMAGED COPY
# free-running ties the gate enable high, as release 1.0 clocked the SRAM. late-load puts one more
# register in front of read_capture, so the word buffer loads two edges after the read.
case $damage in
  none) ;;
  free-running)
    target=ind_map_ram.sv
    expressions=(-e 's/^\( *\)\.enable      (ce),$/\1.enable      (1'"'"'b1),/')
    changed=1 ;;
  late-load)
    target=ind_aligner.sv
    expressions=(-e 's/^\( *\)logic        read_capture;$/\1logic        read_capture;\n\1logic        read_issued;/'
      -e "s/^\( *\)read_capture <= 1'b0;$/\1{read_capture, read_issued} <= 2'b00;/"
      -e 's/^\( *\)read_capture <= ram_ce & ~ram_we;$/\1{read_capture, read_issued} <= {read_issued, ram_ce \& ~ram_we};/')
    changed=3 ;;
  *) fail "unknown damage $damage" ;;
esac
if [[ $damage != none ]]; then
  mkdir -p "$out/damaged"
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == "$target" ]]; then
      sed "${expressions[@]}" "${rtl[$index]}" > "$out/damaged/$target"
      lines=$(diff "${rtl[$index]}" "$out/damaged/$target" | grep -c '^>' || true)
      ((lines == changed)) || fail "the lines to damage were not found as expected in ${rtl[$index]}"
      rtl[$index]=$out/damaged/$target
      echo "check-map-clock: damaged copy ($damage): $out/damaged/$target"
    fi
  done
  [[ -s $out/damaged/$target ]] || fail "no $target among the RTL files"
fi

# RUNS
# The top-level bench replays its own vectors, and the monitor is bound into each map memory wrapper.
list=$out/files.f
printf '%s\n' "${rtl[@]}" "${models[@]}" $bench $monitor > "$list"
total_edges=0
total_reset=0
total_loads=0
total_errors=0
pattern='^MAP CLOCK channel ([0-9]+) gated edges ([0-9]+) reset ([0-9]+) loads ([0-9]+) errors ([0-9]+)$'
failed=()
for run in "${runs[@]}"; do
  log=$out/${run}_$damage.log
  rm -f "$log"
  status=0
  timeout 300 "${simulator[@]}" "$list" jawfish_ind_tb "$log" "+test=$run" || status=$?
  ((status != 124)) || fail "run $run took over 300 s, see $log"

  summaries=$(grep -E '^MAP CLOCK channel' "$log" 2> /dev/null || true)
  bench_result=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null || true)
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
  if ((status != 0 || errors != 0 || channels != channels_expected || edges == 0 || reset == 0 || loads == 0)) || [[ $bench_result != "BENCH PASS" ]]; then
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
