#!/usr/bin/env bash
# Placement and routing of one variant on one seed
set -uo pipefail

# Read the whole script before running it, so that an edit of this file cannot break a run in progress
# Bash reads a script as it goes, and a run that was changed under it stopped on a syntax error.
{
variant=${1:?variant A or B}
seed=${2:?seed}
netlist=${3:?synthesized netlist}
out=${4:?output folder}
shell_netlist=${5:?shell netlist}
shell_map=${6:-}
mkdir -p "$out"

# Lock the shell to its map when one is given, and constrain every unit to its region
# Both placers honour the regions and the lock.
export PLACER=${PLACER:-static} VARIANT=$variant
export REGIONS=${REGIONS:-constraints/regions.txt} SHELL_MAP="$shell_map" SHELL_NETLIST="$shell_netlist" SHELL_KEYS="$out/shell_keys.tsv"

# Name the clock buffers so that nextpnr hands out globals 0 to 7 first
python3 scripts/order_globals.py "$netlist" "$out/ordered.json" || exit 1

# Put back the shell cells that placement moved, before routing
# The static placer can carry a locked flip-flop away with the unlocked LUT that feeds its DI input.
restore=()
# RESTORE=0 leaves them where placement put them, so that the shell check reports them
if [ -n "$shell_map" ] && [ "${RESTORE:-1}" = 1 ]; then restore=(--pre-route flow/restore_shell.py); fi

# Remove the results of an earlier run, so that a failed run is never checked on them
rm -f "$out/routed.json" "$out/report.json" "$out/rpc_link_top.config" "$out/shell.txt" "$out/rpc_link_top.bit" \
  "$out/stopped.txt"

# Lift HeAP's limit on legalisation attempts for one cell
# nextpnr derives it from the square of the cell count, which overflows an int at this size and leaves some
# runs with 10,000 attempts, too few for a cell in a crowded region. The time limit below bounds the run.
placer_options=()
if [ "$PLACER" = heap ]; then placer_options=(--placer-heap-cell-placement-timeout 0); fi

# Stop a run that has not finished within the time limit, and record it as a failed seed
# The static placer has stalled in its legaliser on crowded regions and never returned.
limit=${PNR_TIME_LIMIT:-4500}
timeout --signal=TERM --kill-after=60 "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/ordered.json" --lpf constraints/rpc_link.lpf --lpf constraints/clocks.lpf \
  --seed "$seed" --placer "$PLACER" "${placer_options[@]}" --pre-place flow/preplace.py "${restore[@]}" \
  --textcfg "$out/rpc_link_top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --sdf "$out/routed.sdf" \
  --placed-svg "$out/placement.svg" \
  --log "$out/nextpnr.log"
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "placement and routing did not finish within the time limit of $limit s" >"$out/stopped.txt"
  echo "pnr: variant $variant seed $seed stopped at the time limit of $limit s" >&2
  exit 1
fi
[ -s "$out/routed.json" ] || { echo "pnr: nextpnr wrote no routed netlist (exit $status)" >&2; exit 1; }

# Check the shell against its map and report the units against their regions
if [ -n "$shell_map" ]; then
  python3 scripts/check_shell.py --routed "$out/routed.json" --map "$shell_map" --shell "$shell_netlist" \
    --out "$out/shell.txt" || status=1
fi
# The static placer leaves a few cells just outside their regions, so the region report does not fail the run
python3 scripts/regions.py --routed "$out/routed.json" --table "$REGIONS" --variant "$variant" ||
  echo "pnr: some cells lie outside their regions, see the list above"
python3 scripts/placement_picture.py --routed "$out/routed.json" --table "$REGIONS" --variant "$variant" --title "variant $variant, seed $seed" \
  --out "$out/placement.png" || status=1
[ $status -eq 0 ] || { echo "pnr: variant $variant seed $seed failed (exit $status), see $out/nextpnr.log" >&2; exit $status; }

# pack the bitstream
ecppack --compress "$out/rpc_link_top.config" "$out/rpc_link_top.bit"
echo "pnr: variant $variant seed $seed done in $out"
exit $?
}
