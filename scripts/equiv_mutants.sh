#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "equiv-mutants: FAIL, $*"
  exit 1
}

out=""
netlist=""
top=""
rtl=()
mutants=()
while (($#)); do
  (($# >= 2)) || fail "no value for $1"
  case $1 in
    --out) out=$2 ;;
    --netlist) netlist=$2 ;;
    --top) top=$2 ;;
    --rtl) rtl+=("$2") ;;
    --mutant) mutants+=("$2") ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

read -r -a prover <<< "${MUTANT_EQUIVALENCE:-}"
((${#prover[@]})) || fail "MUTANT_EQUIVALENCE names no command"
[[ -n $out ]] || fail "no --out folder"
[[ -n $top ]] || fail "no --top design"
[[ -s $netlist ]] || fail "no netlist at $netlist"
((${#rtl[@]})) || fail "no --rtl files"
((${#mutants[@]})) || fail "no --mutant names"
for file in "${rtl[@]}"; do
  [[ -s $file ]] || fail "no file at $file"
done

# MUTANTS
# A name keeps the line at which the sign-off check reported the mutant in release 1.2's RTL, and the form
# gives its line in the current RTL (revision 0x10 moved the aligner's lines by 29 and the envelope's by one).
# Each is written as the sign-off mutant report gives it. At the top the aligner's sit in the report's channel
# alone (6 for line 141, 7 for line 166). A unit proof of the aligner takes its default CHANNEL of 0, so there
# the change is made in every channel. unit is where the proof is made: the top, or one unit with its own
# files. start is the set of states that the proof begins from: any power-up state, or those after a reset.
# Names of mutants first reported in release 1.6 give their line in the current RTL. wrapper adds a unit of
# checks/ around the named files, on both sides of the proof.
mutant_form() {
  local sum="{read_frame, 5'd0} + 13'd64"
  unit=$top
  unit_files=()
  wrapper=""
  case $1 in
    aligner-141-bit3) file=ind_aligner.sv line=170 start=any
      expression="170s/$sum/(($sum) \\& ~(CHANNEL == 6 ? 13'd8 : 13'd0))/" ;;
    aligner-141-bit4) file=ind_aligner.sv line=170 start=any
      expression="170s/$sum/(($sum) \\& ~(CHANNEL == 6 ? 13'd16 : 13'd0))/" ;;
    aligner-141-bit6) file=ind_aligner.sv line=170 start=any
      expression="170s/$sum/(($sum) \\& ~(CHANNEL == 6 ? 13'd64 : 13'd0))/" ;;
    aligner-166-bit5-top) file=ind_aligner.sv line=211 start=any
      expression="211s/last_word <= '0;/last_word <= (CHANNEL == 7 ? 8'h20 : 8'h00);/" ;;
    aligner-166-bit5-top-reset) file=ind_aligner.sv line=211 start=reset
      expression="211s/last_word <= '0;/last_word <= (CHANNEL == 7 ? 8'h20 : 8'h00);/" ;;
    aligner-166-bit5) file=ind_aligner.sv line=211 start=any unit=ind_aligner
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_aligner.sv)
      expression="211s/last_word <= '0;/last_word <= 8'h20;/" ;;
    aligner-166-bit5-reset) file=ind_aligner.sv line=211 start=reset unit=ind_aligner
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_aligner.sv)
      expression="211s/last_word <= '0;/last_word <= 8'h20;/" ;;
    aligner-166-count1) file=ind_aligner.sv line=210 start=any unit=ind_aligner
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_aligner.sv)
      expression="210s/words_written <= '0;/words_written <= 9'd1;/" ;;
    envelope-33-bit0-top) file=ind_envelope.sv line=34 start=reset
      expression="34s/quiet_cycles <= 5'd0;/quiet_cycles <= 5'd0 ^ 5'd1;/" ;;
    envelope-33-bit0) file=ind_envelope.sv line=34 start=reset unit=ind_envelope
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_envelope.sv)
      expression="34s/quiet_cycles <= 5'd0;/quiet_cycles <= 5'd0 ^ 5'd1;/" ;;
    envelope-37-bit1-top) file=ind_envelope.sv line=38 start=reset
      expression="38s/quiet_cycles + 5'd1;/(quiet_cycles ^ 5'd2) + 5'd1;/" ;;
    envelope-37-bit1) file=ind_envelope.sv line=38 start=reset unit=ind_envelope
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_envelope.sv)
      expression="38s/quiet_cycles + 5'd1;/(quiet_cycles ^ 5'd2) + 5'd1;/" ;;
    envelope-22-early) file=ind_envelope.sv line=23 start=reset unit=ind_envelope
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_envelope.sv)
      expression="23s/~quiet_cycles\[4\]/(quiet_cycles < 5'd15)/" ;;
    aligner-110-bit4) file=ind_aligner.sv line=110 start=reset unit=ind_aligner
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_aligner.sv)
      expression="110s/hold_count\[1\] <= '0;/hold_count[1] <= 12'h010;/" ;;
    aligner-110-bit4-settled) file=ind_aligner.sv line=110 start=reset unit=aligner_settled_writes
      unit_files=(ind_pkg.sv ind_clock_gate.sv ind_aligner.sv) wrapper=checks/aligner_settled_writes.sv
      expression="110s/hold_count\[1\] <= '0;/hold_count[1] <= 12'h010;/" ;;
    *) fail "unknown mutant $1" ;;
  esac
}

# Runs one proof and sets verdict and seconds.
prove() {
  local folder=$1 proof_netlist=$2
  shift 2
  local begin=$SECONDS status=0
  "${prover[@]}" prove "$folder" "$proof_netlist" "$unit" "$start" "$@" > "$folder.log" 2>&1 || status=$?
  seconds=$((SECONDS - begin))
  case $status in
    0) verdict="EQUIVALENT" ;;
    1) verdict="NOT EQUIVALENT" ;;
    2) verdict="NO ANSWER" ;;
    *) verdict="NOT RUN (exit $status)" ;;
  esac
}

mkdir -p "$out"
failed=()
for mutant in "${mutants[@]}"; do
  mutant_form "$mutant"
  folder=$out/$mutant
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # MUTATED COPY
  original=()
  mutated=()
  for source in "${rtl[@]}"; do
    name=$(basename "$source")
    if ((${#unit_files[@]})) && [[ " ${unit_files[*]} " != *" $name "* ]]; then
      continue
    fi
    original+=("$source")
    if [[ $name == "$file" ]]; then
      sed "$expression" "$source" > "$folder/rtl/$file"
      changed=$(diff "$source" "$folder/rtl/$file" | grep -c '^>' || true)
      ((changed == 1)) || fail "$mutant: line $line of $source did not change as expected"
      mutated+=("$folder/rtl/$file")
    else
      mutated+=("$source")
    fi
  done
  [[ -s $folder/rtl/$file ]] || fail "$mutant: no $file among the RTL files"
  if [[ -n $wrapper ]]; then
    [[ -s $wrapper ]] || fail "$mutant: no wrapper at $wrapper"
    original+=("$wrapper")
    mutated+=("$wrapper")
  fi
  echo "equiv-mutants: $mutant, $file line $line: $(sed -n "${line}s/^ *//p" "$folder/rtl/$file")"

  # UNIT NETLIST
  # A unit's netlist is made from the unchanged files and proved equal to them first.
  proof_netlist=$netlist
  if [[ $unit != "$top" ]]; then
    proof_netlist=$folder/$unit.v
    "${prover[@]}" synthesize "$proof_netlist" "$unit" "${original[@]}" > "$folder/synthesis.log" 2>&1 \
      || fail "$mutant: synthesis of $unit failed, see $folder/synthesis.log"
    prove "$folder/unchanged" "$proof_netlist" "${original[@]}"
    echo "  $unit unchanged: $verdict in $seconds s, from $start states, see $folder/unchanged.log"
    if [[ $verdict != EQUIVALENT ]]; then
      failed+=("$mutant: the unchanged $unit gave $verdict")
      continue
    fi
  fi

  # PROOF
  prove "$folder/proof" "$proof_netlist" "${mutated[@]}"
  echo "  $mutant: $verdict at $unit in $seconds s, from $start states, see $folder/proof.log"
  [[ $verdict == EQUIVALENT ]] || failed+=("$mutant: $verdict")
done

((${#failed[@]} == 0)) || fail "$(IFS=';'; echo "${failed[*]}")"
echo "equiv-mutants: PASS, ${#mutants[@]} mutants proved equal to the unchanged RTL's netlist"
