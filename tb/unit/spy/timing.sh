#!/usr/bin/env bash
# Spy capture placed and routed alone, out of context
# Usage: tb/unit/spy/timing.sh [seed ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/spy/ooc"
mkdir -p "$out"
cd "$root"
seeds=${*:-1}
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
files="rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/dcfifo.sv rtl/host/sdram_ctrl.sv"
files="$files rtl/host/spy_writer.sv rtl/host/spy_control.sv rtl/host/spy_read_port.sv rtl/host/spy_capture.sv"

# Synthesize. Out of context there are no pins, so the I/O register
# attribute, the clock ODDRX1F and the data tristate drivers are dropped, and
# the data bus becomes a plain input for the read capture.
echo "timing: synthesizing spy_capture"
yosys -q -l "$out/yosys.log" -p "
  read_slang -DSYNTHESIS --top spy_capture $cells $files
  hierarchy -top spy_capture
  setattr -unset syn_useioff
  synth_ecp5 -top spy_capture
  tee -o $out/stat_in_context.txt stat
  delete t:ODDRX1F t:\$_TBUF_
  opt_clean
  write_json $out/spy_capture.json
  tee -o $out/stat.txt stat
"
python3 - "$out/spy_capture.json" <<'PY'
import json, sys
path = sys.argv[1]
netlist = json.load(open(path))
netlist["modules"]["spy_capture"]["ports"]["sdram_dq"]["direction"] = "input"
json.dump(netlist, open(path, "w"))
PY

# Clocks a third above their rates
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_sdram", 133)
ctx.addClock("clk_core", 107)
ctx.addClock("clk_eth", 167)
PY

# Place and route each seed
status=0
for seed in $seeds; do
  echo "timing: nextpnr seed $seed"
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
      --json "$out/spy_capture.json" --pre-pack "$out/clocks.py" --report "$out/report_s$seed.json" \
      --log "$out/nextpnr_s$seed.log" > /dev/null 2>&1; then
    status=1
  fi
  grep -E "Max frequency for clock" "$out/nextpnr_s$seed.log" | tail -3 | sed 's/^[A-Za-z]*: */timing: /'
done
grep -A12 "Number of cells\|cells$" "$out/stat_in_context.txt" | grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|DPR16X4" \
  | sed 's/^ */timing: /'

# Place the same RTL on its SDRAM pins, with the pin registers in the I/O cells
echo "timing: synthesizing the wrapper on the SDRAM pins"
yosys -q -l "$out/pins_yosys.log" -p "
  read_slang -DSYNTHESIS --top spy_pins_timing $cells $files tests/cases/spy/spy_pins_timing.sv
  synth_ecp5 -top spy_pins_timing -json $out/spy_pins_timing.json
"
for seed in $seeds; do
  echo "timing: nextpnr on the pins, seed $seed"
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed "$seed" \
      --json "$out/spy_pins_timing.json" --lpf tests/cases/spy/spy_pins_timing.lpf \
      --report "$out/pins_report_s$seed.json" --log "$out/pins_nextpnr_s$seed.log" > /dev/null 2>&1; then
    status=1
  fi
  grep -E "Max frequency for clock" "$out/pins_nextpnr_s$seed.log" | tail -3 | sed 's/^[A-Za-z]*: */timing: /'
  grep -c "IOLOGIC component" "$out/pins_nextpnr_s$seed.log" | sed 's/^/timing: I\/O cells with registers or DDR: /'
done
exit $status
