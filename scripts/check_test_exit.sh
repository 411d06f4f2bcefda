#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check-test-exit: FAIL, $*"
  exit 1
}

out=""
netlist=""
damage=none
rtl=()
models=()
while (($#)); do
  (($# >= 2)) || fail "no value for $1"
  case $1 in
    --out) out=$2 ;;
    --netlist) netlist=$2 ;;
    --rtl) rtl+=("$2") ;;
    --model) models+=("$2") ;;
    --damage) damage=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

bench=tb/checks/test_exit_tb.sv
read -r -a simulator <<< "${FOUR_STATE_SIM:-}"
((${#simulator[@]})) || fail "FOUR_STATE_SIM names no simulator command"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
[[ -n $out ]] || fail "no --out folder"
((${#rtl[@]})) || fail "no --rtl files"
[[ $damage == none || $damage == core_only ]] || fail "unknown damage $damage"
for file in "${rtl[@]}" "${models[@]}" $bench ${netlist:+"$netlist"}; do
  [[ -s $file ]] || fail "no file at $file"
done
mkdir -p "$out"

# LEVEL
# The benches take the channel count from the level package, which the netlist runs read as well. The netlist's
# channel ports must have that width.
level_package=""
for file in "${rtl[@]}"; do
  grep -q '^ *package ind_level_pkg;' "$file" || continue
  [[ -z $level_package ]] || fail "more than one level package among the RTL files"
  level_package=$file
done
[[ -n $level_package ]] || fail "no level package (ind_level_pkg) among the RTL files"
channels=$(sed -n 's/^ *localparam int NUM_CHANNELS = \([0-9]*\);.*/\1/p' "$level_package")
[[ $channels =~ ^[1-9][0-9]*$ ]] || fail "no NUM_CHANNELS in the level package $level_package"
if [[ -n $netlist ]]; then
  msb=$(sed -n -E 's/^ *input +\[([0-9]+):0\] +ch_strobe *;.*/\1/p' "$netlist")
  [[ $msb =~ ^[0-9]+$ ]] || fail "no ch_strobe port found in $netlist"
  ((msb + 1 == channels)) || fail "$netlist has $((msb + 1)) channels, the level package $channels"
fi

# RUNS
# The RTL run also reads the shadow registers by their RTL names.
designs=(rtl)
[[ -n $netlist ]] && designs+=(netlist)
failed=()
for design in "${designs[@]}"; do
  list=$out/$design.f
  if [[ $design == rtl ]]; then
    printf '%s\n' +define+TEST_EXIT_SHADOWS "${rtl[@]}" "${models[@]}" $bench > "$list"
  else
    printf '%s\n' "$level_package" "$netlist" "${models[@]}" $bench > "$list"
  fi
  log=$out/$design.log
  [[ $damage == none ]] || log=$out/${design}_$damage.log
  rm -f "$log"
  status=0
  timeout 600 "${simulator[@]}" "$list" test_exit_tb "$log" "+damage=$damage" || status=$?
  ((status != 124)) || fail "$design ran over 600 s, see $log"
  result=$(grep -E '^TEST_EXIT (PASS|FAIL)' "$log" 2> /dev/null || true)
  if ((status != 0)) || [[ $(wc -l <<< "$result") -ne 1 || $result != "TEST_EXIT PASS"* ]]; then
    grep -E '^failed ' "$log" 2> /dev/null | sed 's/^/  /' || true
    errors=$(grep -c -E 'ERROR|error:' "$log" 2> /dev/null || true)
    ((errors == 0)) \
      || echo "  $errors errors from the simulator or the RTL's assertions, the first: $(grep -m 1 -E 'ERROR|error:' "$log")"
    echo "  $design: ${result:-no result line} (exit $status), see $log"
    failed+=("$design")
  fi
done

if ((${#failed[@]})); then
  fail "${#failed[@]} of ${#designs[@]} runs after the exit from test with damage $damage: ${failed[*]}"
fi

echo "check-test-exit: PASS, no unknown output, no ring beat before the read, blk_data 20 cycles after adc_data" \
  "and no erasure after the exit from test (rtl${netlist:+ and $netlist}), shadows at their defaults in the RTL"
