#!/usr/bin/env bash
# Hold, global clock and crossing checks of one routed run
set -uo pipefail
run=${1:?run folder holding routed.json, routed.sdf, report.json and nextpnr.log}
variant=$(basename "$(dirname "$run")")
synth=${2:-build/synth/$variant/rpc_link_top.json}
status=0

# hold from the routed delays
echo "checks: hold of $run"
python3 scripts/check_hold.py --netlist "$run/routed.json" --sdf "$run/routed.sdf" --log "$run/nextpnr.log" \
  --crossings constraints/crossings.txt --out "$run/hold.txt" || status=1

# every clock on a global or on dedicated routing
echo "checks: global clocks of $run"
python3 scripts/check_globals.py --log "$run/nextpnr.log" --netlist "$run/routed.json" \
  --out "$run/globals.md" || status=1

# clock crossings against their budgets
echo "checks: crossings of $run"
python3 scripts/check_crossings.py --netlist "$run/routed.json" --report "$run/report.json" \
  --sdf "$run/routed.sdf" --synth "$synth" --crossings constraints/crossings.txt \
  --out "$run/crossings.md" || status=1

echo "checks: $run done, exit status $status"
exit $status
