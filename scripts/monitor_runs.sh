# Shared by the own checks that bind monitors into the RTL and replay the bench's runs in the four-state
# simulator. The sourcing script sets check (its target name), bench and monitor first. monitor may name
# several files.

fail() {
  echo "$check: FAIL, $*"
  exit 1
}

# ARGUMENTS
out=""
damage=none
rtl=()
models=()
runs=()
declare -A case_dirs=()
while (($#)); do
  (($# >= 2)) || fail "no value for $1"
  case $1 in
    --out) out=$2 ;;
    --rtl) rtl+=("$2") ;;
    --model) models+=("$2") ;;
    --run) runs+=("$2") ;;
    --case) runs+=("$(basename "$2")"); case_dirs[$(basename "$2")]=$(dirname "$2") ;;
    --damage) damage=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

# INPUTS
read -r -a simulator <<< "${FOUR_STATE_SIM:-}"
((${#simulator[@]})) || fail "FOUR_STATE_SIM names no simulator command"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
[[ -n $out ]] || fail "no --out folder"
((${#rtl[@]})) || fail "no --rtl files"
((${#runs[@]})) || fail "no --run names"
read -r -a monitors <<< "$monitor"
((${#monitors[@]})) || fail "no monitor file"
for file in "${rtl[@]}" "${models[@]}" "$bench" "${monitors[@]}"; do
  [[ -s $file ]] || fail "no file at $file"
done
for run in "${!case_dirs[@]}"; do
  [[ -s ${case_dirs[$run]}/$run/meta.hex ]] || fail "no run vectors in ${case_dirs[$run]}/$run"
done
mkdir -p "$out"

# DAMAGED COPY
# damage_copy FILE LINES SED-ARGUMENTS...: the RTL file of that name is replaced by a copy in which the sed
# edit must change exactly LINES lines.
damage_copy() {
  local target=$1 changed=$2 index lines
  shift 2
  mkdir -p "$out/damaged"
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == "$target" ]]; then
      sed "$@" "${rtl[$index]}" > "$out/damaged/$target"
      lines=$(diff "${rtl[$index]}" "$out/damaged/$target" | grep -c '^>' || true)
      ((lines == changed)) || fail "the lines to damage were not found as expected in ${rtl[$index]}"
      rtl[$index]=$out/damaged/$target
      echo "$check: damaged copy ($damage): $out/damaged/$target"
    fi
  done
  [[ -s $out/damaged/$target ]] || fail "no $target among the RTL files"
}

# ONE RUN
# run_bench RUN: the bench's run RUN with the monitor, logged to $log, its exit status in $status. The bench's runs
# read the level's vectors (BENCH_CASES, at BENCH_PERIOD_NS), and a run given by --case reads its own folder.
run_bench() {
  list=$out/files.f
  printf '%s\n' "${rtl[@]}" "${models[@]}" "$bench" "${monitors[@]}" > "$list"
  log=$out/${1}_$damage.log
  rm -f "$log"
  status=0
  local plusargs=("+test=$1" "+cases=${case_dirs[$1]:-${BENCH_CASES:-tests/cases}}" "+period_ns=${BENCH_PERIOD_NS:-0.941}")
  timeout 300 "${simulator[@]}" "$list" jawfish_ind_tb "$log" "${plusargs[@]}" || status=$?
  ((status != 124)) || fail "run $1 took over 300 s, see $log"
  bench_result=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null || true)
}
