#!/usr/bin/env bash
# Core testbench
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
# Take CORE_BUILD as given when absolute, else below the tree
build=${CORE_BUILD:-build/unit/core}
case $build in
  /*) ;;
  *) build="$root/$build" ;;
esac
mkdir -p "$build"
cd "$root"
passed=0
failed=0

for variant in ${VARIANTS:-A B}; do
  cases="$build/cases_$variant${CORE_RTL:+_$(basename "$CORE_RTL")}"
  obj="$build/obj_$variant${CORE_RTL:+_$(basename "$CORE_RTL")}"
  rm -rf "$cases"

  # Compute the directed cases and their records
  echo "run.sh: variant $variant cases"
  if ! python3 tb/unit/core/gen_core.py --variant "$variant" --out "$cases"; then
    failed=$((failed + 1))
    continue
  fi
  names=$(cd "$cases" && ls)
  count=$(echo "$names" | wc -w)

  # Build the simulation of this variant
  echo "run.sh: building variant $variant with Verilator"
  rtl=${CORE_RTL:-rtl/core}
  sources=$(ls rtl/common/rpc_pkg.sv 2>/dev/null; ls "$rtl"/*.sv 2>/dev/null)
  if [ -z "$sources" ] || ! verilator --binary --timing -j 4 -I"$root/tb/unit/common" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
      --top-module tb_core -GVARIANT=$([ "$variant" = A ] && echo 0 || echo 1) \
      -Mdir "$obj" -o tb_core $sources tb/unit/core/tb_core.sv > "$obj.log" 2>&1; then
    [ -z "$sources" ] && echo "run.sh: no RTL in rtl/core" || tail -30 "$obj.log"
    echo "run.sh: variant $variant does not build, its $count cases fail"
    failed=$((failed + count))
    continue
  fi

  # Run every case in a fresh simulation
  for name in $names; do
    log="$cases/$name/sim.log"
    timeout 300 "$obj/tb_core" +case="$cases/$name" > "$log" 2>&1
    grep -E "^(case|  FAIL)" "$log"
    if grep -q "^case $name: PASS" "$log"; then
      passed=$((passed + 1))
    else
      grep -q "^case $name: FAIL" "$log" || echo "case $name: FAIL (no verdict, see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
