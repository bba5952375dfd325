#!/usr/bin/env bash
# Release 1.0 core registers
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
commit=${1:-907008c}

# Take CORE_BUILD as given when absolute, else below the tree
build=${CORE_BUILD:-build/unit/core}
case $build in
  /*) ;;
  *) build="$root/$build" ;;
esac
tree="$build/release_$commit"
cd "$root"

fail() {
  echo "release10.sh: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Export rtl/ of the release commit
# A missing git or commit fails the check, because the register map of that release is then unchecked.
command -v git > /dev/null || fail "git is not installed"
git -C "$root" rev-parse --verify --quiet "$commit^{commit}" > /dev/null || fail "commit $commit is not in $root"
rm -rf "$tree"
mkdir -p "$tree"
echo "release10.sh: exporting rtl/ of $commit to $tree"
git -C "$root" archive "$commit" rtl | tar -x -C "$tree" || fail "git archive of $commit failed"
[ -f "$tree/rtl/core/core_regs.sv" ] || fail "$commit has no rtl/core/core_regs.sv"

passed=0
failed=0
for variant in A B; do
  obj="$tree/obj_$variant"
  log="$tree/sim_$variant.log"

  # Build the bench on the exported core
  echo "release10.sh: building variant $variant with Verilator"
  sources=$(ls "$tree"/rtl/common/rpc_pkg.sv 2>/dev/null; ls "$tree"/rtl/core/*.sv)
  if ! verilator --binary --timing -j 4 -I"$root/tb/unit/common" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
      --top-module tb_release10 -GVARIANT=$([ "$variant" = A ] && echo 0 || echo 1) \
      -Mdir "$obj" -o tb_release10 $sources tb/unit/core/tb_release10.sv > "$obj.log" 2>&1; then
    tail -30 "$obj.log"
    echo "release10.sh: variant $variant does not build"
    failed=$((failed + 1))
    continue
  fi

  # Run it and take its verdict
  timeout 300 "$obj/tb_release10" > "$log" 2>&1
  grep -E "^(release10|  FAIL)" "$log"
  if grep -q "^release10: variant .* PASS" "$log"; then
    passed=$((passed + 1))
  else
    grep -q "^release10: variant .* FAIL" "$log" || echo "release10.sh: variant $variant gave no verdict, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
