#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check-latency: FAIL, $*"
  exit 1
}

out=""
damage=none
impulse_limit=12
burst_limit=16
rtl=()
models=()
while (($#)); do
  (($# >= 2)) || fail "no value for $1"
  case $1 in
    --out) out=$2 ;;
    --rtl) rtl+=("$2") ;;
    --model) models+=("$2") ;;
    --damage) damage=$2 ;;
    --impulse-limit) impulse_limit=$2 ;;
    --burst-limit) burst_limit=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

bench=tb/checks/decision_latency_tb.sv
read -r -a simulator <<< "${FOUR_STATE_SIM:-}"
((${#simulator[@]})) || fail "FOUR_STATE_SIM names no simulator command"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
[[ -n $out ]] || fail "no --out folder"
((${#rtl[@]})) || fail "no --rtl files"
[[ $impulse_limit =~ ^[0-9]+$ && $burst_limit =~ ^[0-9]+$ ]] || fail "limits must be whole cycles"
for file in "${rtl[@]}" "${models[@]}" $bench; do
  [[ -s $file ]] || fail "no file at $file"
done
mkdir -p "$out"

# DAMAGED COPY
# Puts seven more register stages in front of the impulse flag root, which takes the decision to
# 13 cycles.
if [[ $damage == late-flag ]]; then
  mkdir -p "$out/damaged"
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == ind_envelope.sv ]]; then
      sed -e 's/^\( *\)impulse_flag <= raw_flag;/\1late_flag <= {late_flag[23:0], raw_flag};\n\1impulse_flag <= late_flag[27:24];/' \
        -e 's/^\( *\)logic \[3:0\] raw_flag;/&\n\1logic [27:0] late_flag;/' "${rtl[$index]}" > "$out/damaged/ind_envelope.sv"
      added=$(diff "${rtl[$index]}" "$out/damaged/ind_envelope.sv" | grep -c '^>' || true)
      ((added == 3)) || fail "the flag root was not found once in ${rtl[$index]}"
      rtl[$index]=$out/damaged/ind_envelope.sv
      echo "check-latency: damaged copy with the impulse flag 7 cycles late: $out/damaged/ind_envelope.sv"
    fi
  done
  [[ -s $out/damaged/ind_envelope.sv ]] || fail "no ind_envelope.sv among the RTL files"
elif [[ $damage != none ]]; then
  fail "unknown damage $damage"
fi

# RUN
list=$out/files.f
log=$out/latency_$damage.log
printf '%s\n' "${rtl[@]}" "${models[@]}" $bench > "$list"
rm -f "$log"
status=0
timeout 300 "${simulator[@]}" "$list" decision_latency_tb "$log" "+impulse_limit=$impulse_limit" \
  "+burst_limit=$burst_limit" || status=$?
((status != 124)) || fail "simulation ran over 300 s, see $log"

result=$(grep -E '^LATENCY (PASS|FAIL)' "$log" 2> /dev/null || true)
if ((status != 0)) || [[ $(wc -l <<< "$result") -ne 1 || $result != "LATENCY PASS"* ]]; then
  grep -E '^(impulse|burst|latency failure)|ERROR|FATAL' "$log" 2> /dev/null | head -12 | sed 's/^/  /' || true
  fail "${result:-no result line} (exit $status), see $log"
fi

read -r _ _ _ impulse _ _ _ burst _ _ <<< "$result"
echo "check-latency: PASS, impulse decision at the blanker after $impulse cycles (limit $impulse_limit)," \
  "burst flag after $burst cycles (limit $burst_limit)"
