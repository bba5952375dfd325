#!/usr/bin/env bash
# Units timed alone without wide muxes
# Usage: flow/unit_timing.sh <output folder> <unit|all> [seed ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
unit=${2:?unit name or all}
shift 2
seeds=${*:-1 2}
units="board_rx cal_unit window_builder strip_array_a strip_array_b splitter extractor packet_builder
  spy_capture spy_pins host_link core_a back_end"

# Check the tools
for tool in yosys yosys-config nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "unit_timing: $tool not found" >&2; exit 1; }
done

# Pick the units
if [ "$unit" = all ]; then
  selected=$units
else
  echo " $units " | tr -s ' \n' ' ' | grep -q " $unit " || { echo "unit_timing: unknown unit $unit" >&2; exit 1; }
  selected=$unit
fi
for seed in $seeds; do
  [[ "$seed" =~ ^[0-9]+$ ]] || { echo "unit_timing: seed $seed is not a number" >&2; exit 1; }
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
rtl=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$' | tr '\n' ' ')
export TMPDIR=${TMPDIR:-/tmp}

# Write the report reader
# It takes Fmax from the nextpnr report and checks it against the last Max frequency line of the log,
# because the log also holds the estimate made after placement. The readers are written under a
# temporary name and renamed, so that runs sharing a folder never read a file half written.
cat > "$out/report.py.$$" <<'PY'
import json, os, re, sys

name, seed, netlist, report_path, log_path = sys.argv[1:6]
expected = dict(item.split("=") for item in sys.argv[6:])


def fail(message):
    print(f"unit_timing: {name} seed {seed}: {message}", file=sys.stderr)
    sys.exit(1)


# Read the report and the log
for path in (report_path, log_path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} missing or empty")
try:
    report = json.load(open(report_path))
    fmax = report["fmax"]
    critical_paths = report["critical_paths"]
except (ValueError, KeyError) as error:
    fail(f"{report_path} unreadable ({error})")
log = open(log_path).read()

# Check each expected clock
missed = False
for port, target in expected.items():
    clocks = [clock for clock in fmax if re.search(r"(^|[$.])" + re.escape(port) + r"(\$|$)", clock)]
    if len(clocks) != 1:
        fail(f"{len(clocks)} clocks match {port} in {report_path} ({', '.join(fmax) or 'none'})")
    clock = clocks[0]
    achieved = fmax[clock]["achieved"]
    constraint = fmax[clock]["constraint"]
    if abs(constraint - float(target)) > 0.5:
        fail(f"{clock} constrained to {constraint:.2f} MHz, not {target} MHz")

    lines = re.findall(r"Max frequency for clock +'" + re.escape(clock) + r"': ([0-9.]+) MHz \((PASS|FAIL) at",
                       log)
    if not lines:
        fail(f"no Max frequency line for {clock} in {log_path}")
    logged, verdict = float(lines[-1][0]), lines[-1][1]
    if abs(logged - achieved) > 0.01 or (verdict == "PASS") != (achieved >= constraint):
        fail(f"{clock} reads {achieved:.2f} MHz in the report but {logged:.2f} MHz {verdict} in the log")

    paths = [path for path in critical_paths
             if path["from"].split()[-1] == clock and path["to"].split()[-1] == clock and path["path"]]
    if not paths:
        fail(f"no limiting path for {clock} in {report_path}")
    steps = paths[0]["path"]
    logic = sum(step["delay"] for step in steps if step["type"] != "routing")
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")

    met = achieved >= constraint
    missed = missed or not met
    print(f"{name} seed {seed} {port} {achieved:.1f} MHz target {constraint:.1f} "
          f"{'met' if met else 'MISSED'} from {steps[0]['from']['cell']} "
          f"to {steps[-1]['to']['cell']} logic {logic:.2f} ns routing {routing:.2f} ns netlist {netlist}")
sys.exit(2 if missed else 0)
PY
mv -f "$out/report.py.$$" "$out/report.py"

# Write the size reader
cat > "$out/size.py.$$" <<'PY'
import re, sys

name, stat_path = sys.argv[1:3]
text = open(stat_path).read()
counts = {}
for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    found = re.findall(r"^\s+(\d+)\s+" + cell + r"\s*$", text, re.M)
    counts[cell] = int(found[-1]) if found else 0
if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
    print(f"unit_timing: {name}: no LUT4 or FF count in {stat_path}", file=sys.stderr)
    sys.exit(1)
print(f"{name} size " + " ".join(f"{cell} {count}" for cell, count in counts.items()))
PY
mv -f "$out/size.py.$$" "$out/size.py"

# Synthesize one module as the cores are mapped
synthesize() {
  local dir=$1 top=$2 extra=$3 parameters=$4
  echo "unit_timing: synthesizing $top $parameters"
  yosys -q -l "$dir/yosys.log" -p "
    read_slang -DSYNTHESIS --top $top $parameters $cells $rtl $extra
    hierarchy -top $top
    synth_ecp5 -nowidelut -top $top
    tee -o $dir/stat.txt stat
    write_json $dir/netlist.json
  "
}

# Time one unit on every seed side by side, then read the reports
time_unit() {
  local name=$1
  local dir="$out/$name"
  mkdir -p "$dir"
  rm -f "$dir"/netlist.json "$dir"/stat.txt "$dir"/size.txt "$dir"/clocks.py "$dir"/core_top.json
  for seed in $seeds; do
    rm -f "$dir/report_s$seed.json" "$dir/nextpnr_s$seed.log" "$dir/summary_s$seed.txt"
  done
  local context=() parameters="" top=$name clocks=""
  case "$name" in
    board_rx)
      top=board_rx_timing
      synthesize "$dir" "$top" tests/cases/rx/board_rx_timing.sv "" || return 1
      context=(--lpf tests/cases/rx/board_rx_timing.lpf)
      clocks="clk_rx=160 clk_core_pin=107" ;;
    cal_unit|window_builder|splitter|extractor)
      synthesize "$dir" "$top" "" "" || return 1
      clocks="clk=107" ;;
    strip_array_a|strip_array_b)
      top=strip_array
      [ "$name" = strip_array_a ] && parameters="-G VARIANT=0" || parameters="-G VARIANT=1 -G C=4 -G STRIPS=64"
      synthesize "$dir" "$top" "" "$parameters" || return 1
      clocks="clk=107" ;;
    packet_builder)
      synthesize "$dir" "$top" "" "" || return 1
      clocks="clk_core=107 clk_out=160" ;;
    spy_capture)
      # Drop what needs pins (I/O register attribute, clock ODDRX1F, data tristates) and read the
      # data bus as a plain input
      echo "unit_timing: synthesizing spy_capture out of context"
      yosys -q -l "$dir/yosys.log" -p "
        read_slang -DSYNTHESIS --top spy_capture $cells $rtl
        hierarchy -top spy_capture
        setattr -unset syn_useioff
        synth_ecp5 -nowidelut -top spy_capture
        delete t:ODDRX1F t:\$_TBUF_
        opt_clean
        tee -o $dir/stat.txt stat
        write_json $dir/netlist.json
      " || return 1
      python3 -c "
import json, sys
netlist = json.load(open(sys.argv[1]))
netlist['modules']['spy_capture']['ports']['sdram_dq']['direction'] = 'input'
json.dump(netlist, open(sys.argv[1], 'w'))
" "$dir/netlist.json" || return 1
      clocks="clk_sdram=133 clk_core=107 clk_eth=167" ;;
    spy_pins)
      top=spy_pins_timing
      synthesize "$dir" "$top" tests/cases/spy/spy_pins_timing.sv "" || return 1
      context=(--lpf tests/cases/spy/spy_pins_timing.lpf)
      clocks="clk_sdram_pin=133 clk_core_pin=107 clk_eth_pin=167" ;;
    host_link)
      top=host_link_timing
      synthesize "$dir" "$top" tests/cases/host/host_link_timing.sv "" || return 1
      context=(--lpf tests/cases/host/host_link_timing.lpf)
      clocks="clk_eth_pin=167 clk_core_pin=107 clk_sdram_pin=133 clk_eth_rx=167" ;;
    back_end)
      top=back_end_timing
      synthesize "$dir" "$top" tests/cases/core/back_end_timing.sv "" || return 1
      clocks="clk=107" ;;
    core_a)
      echo "unit_timing: synthesizing core_top, variant A"
      bash flow/synth_core.sh A "$dir" $(grep -E '^rtl/(common|core)/' rtl/files.f) || return 1
      cp "$dir/core_top.json" "$dir/netlist.json"
      cp "$dir/utilization.txt" "$dir/stat.txt"
      clocks="clk=107" ;;
  esac
  [ -s "$dir/netlist.json" ] && [ -s "$dir/stat.txt" ] || { echo "unit_timing: $name has no netlist" >&2; return 1; }
  local netlist
  netlist=$(sha256sum "$dir/netlist.json" | cut -c1-12)
  python3 "$out/size.py" "$name" "$dir/stat.txt" | sed "s/\$/ netlist $netlist/" | tee "$dir/size.txt"
  [ -s "$dir/size.txt" ] || return 1

  # Give each clock port its target before packing when out of context
  if [ ${#context[@]} -eq 0 ]; then
    for clock in $clocks; do
      echo "ctx.addClock(\"${clock%=*}\", ${clock#*=})"
    done > "$dir/clocks.py"
    context=(--out-of-context --pre-pack "$dir/clocks.py")
  fi

  # Place and route, at most five at once
  local pids=() seed result=0
  for seed in $seeds; do
    if [ ${#pids[@]} -ge 5 ]; then
      wait "${pids[0]}" || true
      pids=("${pids[@]:1}")
    fi
    echo "unit_timing: $name, nextpnr seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed "$seed" \
      --json "$dir/netlist.json" "${context[@]}" --report "$dir/report_s$seed.json" \
      --log "$dir/nextpnr_s$seed.log" > /dev/null 2>&1 &
    pids+=($!)
  done
  wait || true

  # Accept a failed run only when its one error is a missed clock
  for seed in $seeds; do
    local errors
    errors=$(grep '^ERROR:' "$dir/nextpnr_s$seed.log" 2>/dev/null | grep -v "Max frequency for clock .*FAIL at" || true)
    if [ -n "$errors" ] || ! grep -q "Program finished normally" "$dir/nextpnr_s$seed.log" 2>/dev/null; then
      echo "unit_timing: $name seed $seed did not finish, see $dir/nextpnr_s$seed.log" >&2
      result=1
      continue
    fi

    # Read Fmax and the limiting path of each clock
    local status_seed=0
    python3 "$out/report.py" "$name" "$seed" "$netlist" "$dir/report_s$seed.json" "$dir/nextpnr_s$seed.log" \
      $clocks > "$dir/summary_s$seed.txt" || status_seed=$?
    cat "$dir/summary_s$seed.txt"
    if [ $status_seed -eq 2 ] && [ $result -eq 0 ]; then
      result=2
    elif [ $status_seed -ne 0 ] && [ $status_seed -ne 2 ]; then
      result=1
    fi
  done
  return $result
}

# Time the units
# The exit status is 2 when a clock is missed and 1 when a run or its report could not be read, which
# outranks a miss.
status=0
for name in $selected; do
  code=0
  time_unit "$name" || code=$?
  [ $code -eq 0 ] || echo "unit_timing: $name ends with status $code"
  if [ $code -eq 1 ] || { [ $code -eq 2 ] && [ $status -eq 0 ]; }; then
    status=$code
  fi
done

# Gather every unit of the folder
cat "$out"/*/size.txt "$out"/*/summary_s*.txt > "$out/summary.txt" 2>/dev/null || true
echo "unit_timing: figures in $out/summary.txt, exit $status"
exit $status
