#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check-assertions-start: FAIL, $*"
  exit 1
}

out=""
damage=none
seeds=64
free=1000
threads=4
rtl=()
models=()
while (($#)); do
  (($# >= 2)) || fail "no value for $1"
  case $1 in
    --out) out=$2 ;;
    --rtl) rtl+=("$2") ;;
    --model) models+=("$2") ;;
    --seeds) seeds=$2 ;;
    --free) free=$2 ;;
    --threads) threads=$2 ;;
    --damage) damage=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

bench=tb/checks/assertion_start_tb.sv
command -v verilator > /dev/null || fail "verilator not found"
[[ -n $out ]] || fail "no --out folder"
((${#rtl[@]})) || fail "no --rtl files"
[[ $seeds =~ ^[1-9][0-9]*$ && $free =~ ^[0-9]+$ && $threads =~ ^[1-9][0-9]*$ ]] || fail "seeds, free cycles and threads must be whole numbers"
for file in "${rtl[@]}" "${models[@]}" $bench; do
  [[ -s $file ]] || fail "no file at $file"
done
rm -rf "$out"
mkdir -p "$out"

# DAMAGED COPY
# Drops the wait for the first reset from every assertion, which brings back the checks of release 1.3.
if [[ $damage == reset-seen ]]; then
  mkdir -p "$out/damaged"
  removed=0
  for index in "${!rtl[@]}"; do
    copy=$out/damaged/$(basename "${rtl[$index]}")
    sed -E 's/ \|\| !(core_)?checks_on\)/)/' "${rtl[$index]}" > "$copy"
    removed=$((removed + $(diff "${rtl[$index]}" "$copy" | grep -c '^<' || true)))
    rtl[$index]=$copy
  done
  ((removed > 0)) || fail "no assertion waits for the first reset"
  echo "check-assertions-start: damaged copies without the wait for the first reset in $removed assertions: $out/damaged"
elif [[ $damage != none ]]; then
  fail "unknown damage $damage"
fi

# BUILD
# Registers, memories and the bench's own variables start from random values that each seed draws again.
log=$out/build.log
timeout 300 verilator --binary --timing -Wno-fatal -j "$threads" --assert --x-initial unique --x-assign unique \
  --top-module assertion_start_tb -Mdir "$out/obj" -o assertion_start_tb "${rtl[@]}" "${models[@]}" $bench \
  > "$log" 2>&1 || fail "the build failed, see $log"

# RUNS
# Any assertion failure is printed and counted, and the run goes on to its end.
mkdir -p "$out/runs"
seq 1 "$seeds" | timeout 600 xargs -P "$threads" -I {} sh -c \
  "'$out/obj/assertion_start_tb' +verilator+rand+reset+2 +verilator+seed+{} +verilator+error+limit+100000 \
  +free=$free > '$out/runs/seed{}.log' 2>&1 || true" || fail "the runs stopped or ran over 600 s"

failed_runs=0
fired=0
early=0
accesses=0
beats=0
for seed in $(seq 1 "$seeds"); do
  run=$out/runs/seed$seed.log
  count=$(grep -c 'Assertion failed' "$run" || true)
  result=$(grep -E '^ASSERTION_START DONE' "$run" || true)
  if ((count > 0)) || [[ -z $result ]] || grep -q '%Error' "$run"; then
    failed_runs=$((failed_runs + 1))
    fired=$((fired + count))
    ((failed_runs > 3)) || grep -m 3 -E 'Assertion failed|%Error|FAIL' "$run" | sed 's/^/  /' || true
    [[ -n $result ]] || echo "  seed $seed has no result line, see $run"
    continue
  fi
  read -r -a words <<< "$result"
  ((words[8] < free)) && early=$((early + 1))
  accesses=$((accesses + words[11]))
  beats=$((beats + words[14]))
done

summary="$seeds seeds, $free cycles from a random start, both resets, then 4000 cycles"
((failed_runs == 0)) || fail "$failed_runs of $seeds runs failed, $fired assertion failures ($summary), see $out/runs"
((accesses > 0 && beats > 0)) || fail "no map access or ring beat after the resets ($summary)"
echo "check-assertions-start: PASS, no assertion fired in $summary; $early runs were reset by the synchronizer's" \
  "start state before the pins fell; $accesses map accesses and $beats ring beats after the resets"
