#!/usr/bin/env bash
# SDRAM model bench: a legal sequence, then planted violations
set -u
cd "$(dirname "$0")/../.."
out=${TB_BUILD:-build/tbhost}/sdram_model
mkdir -p "$out"
sources="tb/models/sdram_model.sv tb/models/tb_sdram_model.sv"
simulators=${*:-verilator icarus}

# Scenario and the message that must catch it
checks="legal:
trcd:tRCD of bank
trp:tRP of bank
tras:tRAS min of bank
twr:tWR of bank
refresh:no auto refresh for
cas:CAS latency 2 at a clock period
contention:contention on DQ
powerup:ACTIVE before the power-up sequence
state:which is idle"

passed=0
failed=0
for simulator in $simulators; do
  # Build once per simulator
  echo "build: $simulator, log in $out/$simulator.build.log"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal --top-module tb_sdram_model -Mdir "$out/obj" -o Vtb \
      $sources >"$out/$simulator.build.log" 2>&1
    status=$?
    run="$out/obj/Vtb"
  else
    iverilog -g2012 -s tb_sdram_model -o "$out/tb.vvp" $sources >"$out/$simulator.build.log" 2>&1
    status=$?
    run="vvp -n $out/tb.vvp"
  fi
  if [ $status -ne 0 ]; then
    grep -iE 'error' "$out/$simulator.build.log" | head -20
    echo "build: $simulator failed"
    failed=$((failed + 10))
    continue
  fi

  while IFS=: read -r scenario message; do
    log=$out/$simulator.$scenario.log
    $run +scenario="$scenario" >"$log" 2>&1
    status=$?
    summary=$(grep -E '^tb: [0-9]+ beats compared' "$log")
    errors=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) model errors$/\1/p')
    if [ $status -ne 0 ] || [ -z "$errors" ]; then
      verdict="FAIL, no summary or exit status $status"
    elif [ -z "$message" ]; then
      # The legal run must compare data and raise nothing
      if [ "$errors" = 0 ] && echo "$summary" | grep -q ' 0 mismatches' && ! echo "$summary" | grep -q '^tb: 0 beats'; then
        verdict="PASS, $summary"
      else
        verdict="FAIL, $summary"
        grep -m3 -E 'ERROR|tb: read' "$log"
      fi
    elif grep -q "sdram: ERROR.*$message" "$log"; then
      verdict="PASS, caught: $(grep -m1 "sdram: ERROR.*$message" "$log")"
    else
      verdict="FAIL, '$message' not raised, $errors model errors"
      grep -m3 'ERROR' "$log"
    fi
    echo "$simulator $scenario: $verdict"
    case $verdict in PASS*) passed=$((passed + 1)) ;; *) failed=$((failed + 1)) ;; esac
  done <<<"$checks"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
