#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check-reset-x: FAIL, $*"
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

bench=tb/checks/reset_x_tb.sv
bypass_bench=checks/reset_bypass_tb.sv
cases=(both core ring)
read -r -a simulator <<< "${FOUR_STATE_SIM:-}"
((${#simulator[@]})) || fail "FOUR_STATE_SIM names no simulator command"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
[[ -n $out ]] || fail "no --out folder"
((${#rtl[@]})) || fail "no --rtl files"
for file in "${rtl[@]}" "${models[@]}" $bench $bypass_bench ${netlist:+"$netlist"}; do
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

# DAMAGED COPY
# Drops the reset of the channel enable shadows, which then stay unknown until the first commit.
if [[ $damage == shadow ]]; then
  mkdir -p "$out/damaged"
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == ind_shadow.sv ]]; then
      sed "/cfg_ch_enable\[c\] *<= 1'b0;/d" "${rtl[$index]}" > "$out/damaged/ind_shadow.sv"
      removed=$(diff "${rtl[$index]}" "$out/damaged/ind_shadow.sv" | grep -c '^<' || true)
      ((removed == 1)) || fail "the shadow reset line was not found once in ${rtl[$index]}"
      rtl[$index]=$out/damaged/ind_shadow.sv
      echo "check-reset-x: damaged copy without the reset of cfg_ch_enable: $out/damaged/ind_shadow.sv"
    fi
  done
  [[ -s $out/damaged/ind_shadow.sv ]] || fail "no ind_shadow.sv among the RTL files"
  netlist=""

# Ties the test_mode pin of the ring synchronizer's inverter to 0, as a survivor of the sign-off mutant check
# does. The ring instance gets a copy of the module with that change, and the core instance keeps the original.
elif [[ $damage == bypass ]]; then
  mkdir -p "$out/damaged"
  for index in "${!rtl[@]}"; do
    case $(basename "${rtl[$index]}") in
      ind_reset_sync.sv)
        { cat "${rtl[$index]}"
          sed -e 's/^module ind_reset_sync (/module ind_reset_sync_ring_damaged (/' \
            -e 's/^\( *\)\.A (test_mode),$/\1.A (1'"'"'b0),/' "${rtl[$index]}"; } > "$out/damaged/ind_reset_sync.sv"
        rtl[$index]=$out/damaged/ind_reset_sync.sv ;;
      jawfish_ind.sv)
        sed 's/^\( *\)ind_reset_sync u_ring_reset_sync (/\1ind_reset_sync_ring_damaged u_ring_reset_sync (/' \
          "${rtl[$index]}" > "$out/damaged/jawfish_ind.sv"
        rtl[$index]=$out/damaged/jawfish_ind.sv ;;
    esac
  done
  grep -q "^ *\.A (1'b0),\$" "$out/damaged/ind_reset_sync.sv" 2> /dev/null \
    && grep -q '^ *ind_reset_sync_ring_damaged u_ring_reset_sync ($' "$out/damaged/jawfish_ind.sv" 2> /dev/null \
    || fail "the ring synchronizer's bypass inverter was not found as expected"
  echo "check-reset-x: damaged copies with the ring bypass inverter's input at 0: $out/damaged"
  netlist=""

# Ties the pin input of both bypasses high, in the RTL and in the netlist. With test_mode at 1 the resets
# then never assert, and with it at 0 that input is masked by the bypass.
elif [[ $damage == pin ]]; then
  mkdir -p "$out/damaged"
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == ind_reset_sync.sv ]]; then
      sed 's/^\( *\)\.A2 (rst_n_pin),$/\1.A2 (1'"'"'b1),/' "${rtl[$index]}" > "$out/damaged/ind_reset_sync.sv"
      rtl[$index]=$out/damaged/ind_reset_sync.sv
    fi
  done
  grep -q "^ *\.A2 (1'b1),\$" "$out/damaged/ind_reset_sync.sv" 2> /dev/null \
    || fail "the bypass's pin input was not found in ind_reset_sync.sv"
  if [[ -n $netlist ]]; then
    awk '/^ *AOI22x1_ASAP7_75t_[A-Z]+ \\u_(core|ring)_reset_sync\.u_bypass / { bypass = 1 }
      bypass && /^ *\.A2\([^)]*\),$/ { sub(/\.A2\([^)]*\)/, ".A2(1'"'"'b1)"); bypass = 0; tied++ }
      { print }
      END { exit tied != 2 }' "$netlist" > "$out/damaged/$(basename "$netlist")" \
      || fail "the pin inputs of both bypasses were not found in $netlist"
    netlist=$out/damaged/$(basename "$netlist")
  fi
  echo "check-reset-x: damaged copies with the pin input of both bypasses tied high: $out/damaged"
elif [[ $damage != none ]]; then
  fail "unknown damage $damage"
fi

# RUNS
# Each case runs on the RTL and, when one is given, on the netlist, first with test_mode at 0 and then
# with it at 1 from time 0. A failed run is reported and the others still run, so that a damaged
# copy shows every run that it breaks.
designs=(rtl)
[[ -n $netlist ]] && designs+=(netlist)
passed=()
passed_test_mode=()
failed=()
for mode in 0 1; do
  for design in "${designs[@]}"; do
    list=$out/$design.f
    if [[ $design == rtl ]]; then
      printf '%s\n' "${rtl[@]}" "${models[@]}" $bench > "$list"
    else
      printf '%s\n' "$level_package" "$netlist" "${models[@]}" $bench > "$list"
    fi
    for run in "${cases[@]}"; do
      name="$design $run"
      log=$out/${design}_$run
      plusargs=("+case=$run")
      if ((mode == 1)); then
        name+=" test_mode 1"
        log+=_test_mode
        plusargs+=(+test_mode=1)
      fi
      [[ $damage == none ]] || log+=_$damage
      log+=.log
      rm -f "$log"
      status=0
      timeout 300 "${simulator[@]}" "$list" reset_x_tb "$log" "${plusargs[@]}" || status=$?
      ((status != 124)) || fail "$name ran over 300 s, see $log"
      result=$(grep -E '^RESET_X (PASS|FAIL)' "$log" 2> /dev/null || true)
      if ((status != 0)) || [[ $(wc -l <<< "$result") -ne 1 || $result != "RESET_X PASS"* ]]; then
        grep -E '^unknown|^outputs unknown|ERROR|FATAL|^activity' "$log" 2> /dev/null | head -4 | sed 's/^/  /' || true
        echo "  $name: ${result:-no result line} (exit $status), see $log"
        failed+=("$name")
      elif ((mode == 1)); then
        passed_test_mode+=("$name")
      else
        passed+=("$name")
      fi
    done
  done
done

# BYPASS
# Both synchronizers with and without test_mode, on the RTL only.
list=$out/bypass.f
printf '%s\n' "${rtl[@]}" "${models[@]}" $bypass_bench > "$list"
log=$out/rtl_bypass.log
[[ $damage == none ]] || log=$out/rtl_bypass_$damage.log
rm -f "$log"
status=0
timeout 300 "${simulator[@]}" "$list" reset_bypass_tb "$log" || status=$?
((status != 124)) || fail "rtl bypass ran over 300 s, see $log"
result=$(grep -E '^RESET_BYPASS (PASS|FAIL)' "$log" 2> /dev/null || true)
summary=$(grep -E '^BYPASS checks [0-9]+ errors [0-9]+$' "$log" 2> /dev/null || true)
if ((status != 0)) || [[ $(wc -l <<< "$result") -ne 1 || $result != "RESET_BYPASS PASS" || -z $summary ]]; then
  grep -E '^BYPASS|ERROR|FATAL' "$log" 2> /dev/null | head -6 | sed 's/^/  /' || true
  echo "  rtl bypass: ${result:-no result line} (exit $status), see $log"
  failed+=("rtl bypass")
fi

if ((${#failed[@]})); then
  names=$(printf '%s, ' "${failed[@]}")
  fail "${#failed[@]} of $((2 * ${#designs[@]} * ${#cases[@]} + 1)) runs: ${names%, }"
fi
read -r _ _ bypass_checks _ _ <<< "$summary"

echo "check-reset-x: PASS, no unknown output after reset in ${#passed[@]} runs (rtl${netlist:+ and $netlist}: ${cases[*]})," \
  "nor in ${#passed_test_mode[@]} runs with test_mode at 1 from the cycle after the first edge in reset," \
  "and both synchronizers follow their pins as the mode requires ($bypass_checks checks)"
