#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "drc-draws: FAIL, $*"
  exit 1
}

level=""
build=""
first=1
stall=5
jobs=3
parallel=2
while (($#)); do
  (($# >= 2)) || fail "no value for $1"
  case $1 in
    --level) level=$2 ;;
    --build) build=$2 ;;
    --first-seed) first=$2 ;;
    --stall) stall=$2 ;;
    --jobs) jobs=$2 ;;
    --parallel) parallel=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done
[[ -n $level && -n $build ]] || fail "--level and --build are required"
gds=$build/views/jawfish_ind.gds
default_run=$build/signoff/$level
[[ -s $gds ]] || fail "no GDS at $gds"
out=$build/signoff/drc_draws
mkdir -p "$out"
log=$out/union.txt
touch "$log"

# DRAWS
# Seeds run in batches of --parallel, each in its own output folder. After each batch the union of all draws so far
# is placed on the die, with the default draw of the level's whole sign-off run once that run has finished. The
# draws stop when every window on the die has been judged, or when --stall draws in a row have added none.
# Draws that an earlier call finished on this layout count, so that the draws can be resumed from a later seed.
runs=()
for folder in "$out"/seed_*; do
  [[ -d $folder && -s $folder/report.json ]] && grep -q '^PASS  drc' "$folder.log" 2> /dev/null && runs+=("$folder")
done
judged() {
  local all=("${runs[@]}")
  if [[ -s $default_run/report.json ]] && grep -q '"drc"' "$default_run/report.json"; then
    all=("$default_run" "${all[@]}")
  fi
  python3 scripts/drc_windows.py --gds "$gds" $(printf -- '--run %s ' "${all[@]}") --out "$out/windows.txt" > /dev/null
  sed -n 's/^union of \([0-9]*\) runs: \([0-9]*\) windows on the die.*/\2/p' "$out/windows.txt"
}
never() {
  sed -n 's/^windows on the die never drawn: \([0-9]*\) of \([0-9]*\)$/\1/p' "$out/windows.txt"
}
count=0
if ((${#runs[@]})); then
  count=$(judged)
  echo "resumed with ${#runs[@]} earlier draws: $count windows judged, $(never) never drawn" | tee -a "$log"
fi
seed=$first
idle=0
while :; do
  batch=()
  for ((index = 0; index < parallel; index++)); do
    batch+=("$seed")
    seed=$((seed + 1))
  done
  for draw in "${batch[@]}"; do
    signoff run "signoff/$level.toml" --only drc --seed "$draw" -j "$jobs" --out "$out/seed_$draw" \
      > "$out/seed_$draw.log" 2>&1 &
  done
  wait || true
  for draw in "${batch[@]}"; do
    verdict=$(tail -n 1 "$out/seed_$draw.log")
    [[ $verdict == *"SIGNOFF PARTIAL"* ]] || fail "seed $draw: $verdict, see $out/seed_$draw.log"
    grep -q '^PASS  drc' "$out/seed_$draw.log" || fail "seed $draw: the drc check did not pass, see $out/seed_$draw.log"
    runs+=("$out/seed_$draw")
    before=$count
    count=$(judged)
    [[ -n $count ]] || fail "no union line after seed $draw"
    left=$(never)
    echo "seed $draw: $count windows judged (+$((count - before))), $left never drawn" | tee -a "$log"
    if ((count == before)); then idle=$((idle + 1)); else idle=0; fi
    if ((left == 0)); then
      echo "drc-draws: every window on the die judged after ${#runs[@]} draws" | tee -a "$log"
      cp "$out/windows.txt" "$out/windows_final.txt"
      exit 0
    fi
    if ((idle >= stall)); then
      echo "drc-draws: $stall draws in a row added no window; $left windows never drawn" | tee -a "$log"
      cp "$out/windows.txt" "$out/windows_final.txt"
      exit 0
    fi
  done
done
