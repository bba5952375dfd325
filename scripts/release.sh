#!/usr/bin/env bash
# Release runs and their sign-off
set -u
cd "$(dirname "$0")/.."
out=${RELEASE_OUT:-build/release}
pnr_root=${RELEASE_PNR:-build/pnr}
committed_seed=${SEED:-1}

# Drop the job server of a calling make, since the stages set their own job counts
unset MAKEFLAGS MAKELEVEL

# Pass rule
# The release passes only when every stage passes in this attempt or passed before on the same inputs.
# The sign_off stage alone decides timing: scripts/pnr_report.py --sign-off fails unless, for each
# variant, every clock is met on the committed seed and on at least one other seed and every check
# passes on every run, and the stage also fails when any of the eight runs did not finish. Every other
# stage passes on its own exit status. A stage that could not run, was cut short or timed out fails.

# RELEASE_STANDIN names a folder of short programs, one for each heavy stage, so that this script can
# be tested in seconds. The routed runs are replaced by its pnr and checks programs, and the
# full-length runs by its full_length program.
standin=${RELEASE_STANDIN:-}
if [ -n "$standin" ]; then
  export FULL_LENGTH_STANDIN=${FULL_LENGTH_STANDIN:-$standin/full_length}
fi

# Check the tools before anything runs
missing=()
for tool in make git python3 yosys yosys-config nextpnr-ecp5 ecppack verilator verilator_coverage iverilog vvp \
            criu crit flock setsid stdbuf timeout sha256sum; do
  command -v "$tool" >/dev/null 2>&1 || missing+=("$tool")
done
if command -v criu >/dev/null 2>&1 && ! criu check 2>&1 | grep -q 'Looks good'; then
  missing+=("a working criu ('criu check' fails, and it must run as root)")
fi
if [ ${#missing[@]} -eq 0 ] && ! tools=$(bash scripts/check_tools.sh 2>&1); then
  mapfile -t lines < <(echo "$tools" | grep -E 'missing|lacks|needed')
  missing+=("${lines[@]:-scripts/check_tools.sh failed}")
fi
if [ ${#missing[@]} -gt 0 ]; then
  printf 'release: missing: %s\n' "${missing[@]}"
  echo "release: FAIL before any stage, install what is missing"
  exit 2
fi

# Name the commit, and refuse a dirty tree unless asked
if ! head=$(git rev-parse --short HEAD 2>/dev/null); then
  echo "release: FAIL, this is not a git checkout, so the record cannot name a commit"
  exit 2
fi
changes=$(git --no-optional-locks status --porcelain)
if [ -n "$changes" ] && [ "${RELEASE_DIRTY:-0}" != 1 ]; then
  echo "$changes" | head -n 20
  echo "release: FAIL, the tree has uncommitted changes, so the record could not name its commit;" \
    "commit them, or set RELEASE_DIRTY=1 to run on the working tree"
  exit 2
fi
tree="commit $head, clean tree"
[ -n "$changes" ] && tree="working tree on $head with uncommitted changes (RELEASE_DIRTY=1)"

# Key the stages on the content of the tree
tree_key=$( {
  git rev-parse "HEAD^{tree}"
  if [ -n "$changes" ]; then
    git --no-optional-locks diff --binary HEAD
    git ls-files -z --others --exclude-standard | xargs -0 -r sha256sum
  fi
  [ -z "$standin" ] || cat "$standin"/*
} | sha256sum | cut -c1-16)

# Hold the output folder, so that two releases never share it
mkdir -p "$out/logs" "$out/stages" "$out/open" "$out/result" "$out/pnr"
exec 9>"$out/lock"
if ! flock -n 9; then
  echo "release: FAIL, another release is running in $out"
  exit 2
fi

# Close the stages that a stop cut short, at the last heartbeat
history=$out/history.tsv
touch "$history"
for open in "$out"/open/*; do
  [ -f "$open" ] || continue
  read -r key started note <"$open"
  last=$(cat "$out/heartbeat" 2>/dev/null || echo "$started")
  [ "$last" -ge "$started" ] || last=$started
  printf '%s\t%s\t%s\t%s\t%s\n' "$key" "$(basename "$open")" "$((last - started))" stopped \
    "$note, cut short by a stop" >>"$history"
  rm -f "$open"
done
rm -f "$out"/result/*

# Beat once a minute while this script lives, so that a stop can be timed afterwards
(
  while kill -0 $$ 2>/dev/null; do
    date +%s >"$out/heartbeat"
    sleep "${RELEASE_HEARTBEAT:-60}"
  done
) 9>&- >/dev/null 2>&1 &
heartbeat=$!
trap 'kill $heartbeat 2>/dev/null' EXIT

# Stop what this script started when it is stopped itself
# A full-length simulation runs in its own session and goes on, so that the next attempt watches it again.
jobs_started=()
trap 'kill "${jobs_started[@]}" 2>/dev/null; echo "release: stopped"; exit 130' INT TERM
started=$(date -u +%Y-%m-%dT%H:%M:%SZ)
printf '%s\t%s\n' "$tree_key" "$started" >>"$out/attempts.tsv"
echo "release: $tree, key $tree_key, attempt $(grep -c "^$tree_key" "$out/attempts.tsv") started $started"

# Cores: the two full-length runs take one core each for their whole length, since their evaluation is
# serial and a second thread only slows them, so the other stages get 13 of the 15 cores.
stage_jobs=${RELEASE_JOBS:-13}
export FULL_LENGTH_THREADS=1 BUILD_JOBS=2

# Run a command in the background and wait for it, so that a stop reaches it
supervise() {
  "$@" &
  local child=$!
  trap 'kill $child 2>/dev/null; exit 143' TERM
  wait $child
  local status=$?
  trap - TERM
  return $status
}

# Write the result of one attempt at a stage
finish() {
  local name=$1 key=$2 seconds=$3 result=$4 note=$5
  printf '%s\t%s\t%s\t%s\t%s\n' "$key" "$name" "$seconds" "$result" "$note" >>"$history"
  printf '%s\t%s\t%s\n' "$key" "$result" "$note" >"$out/result/$name"
  rm -f "$out/open/$name"
}

# Run one stage unless it passed before on the same tree, time it and keep its log
run_stage() {
  local name=$1
  shift
  local key
  key=$(printf '%s\n' "$tree_key" "$name" "$*" | sha256sum | cut -c1-16)
  if [ "$(cat "$out/stages/$name" 2>/dev/null)" = "$key" ]; then
    echo "release: $name kept, it passed before on the same inputs"
    finish "$name" "$key" 0 pass kept
    return 0
  fi
  rm -f "$out/stages/$name"
  echo "$key $(date +%s) run" >"$out/open/$name"
  local begin=$SECONDS
  echo "release: $name started $(date -u +%H:%M:%S), log $out/logs/$name.log"
  "$@" >"$out/logs/$name.log" 2>&1 9>&-
  local status=$?
  if [ $status -eq 0 ]; then
    echo "$key" >"$out/stages/$name"
    finish "$name" "$key" $((SECONDS - begin)) pass run
  else
    finish "$name" "$key" $((SECONDS - begin)) "FAIL (exit $status)" run
  fi
  echo "release: $name $(cut -f2 "$out/result/$name") after $((SECONDS - begin)) s"
}

# A heavy stage, replaced by its stand-in in a test
stage() {
  local name=$1
  shift
  [ -n "$standin" ] && set -- "$standin/$name"
  run_stage "$name" "$@"
}

# One routed run, judged on what it left in its folder
# A missed clock makes nextpnr exit 1 and make stop before the routed checks, so they are run here.
# A run that did not start, did not finish or left no checks is not finished, whatever its folder
# still holds from an earlier run.
route() {
  local variant=$1 seed=$2
  local dir=$pnr_root/$variant/seed$seed
  local log=$out/pnr/$variant$seed.log
  local key
  key=$(printf '%s\n' "$tree_key" "$variant" "$seed" | sha256sum | cut -c1-16)
  if [ "$(cat "$out/pnr/$variant$seed.key" 2>/dev/null)" = "$key" ] && [ -s "$dir/report.json" ]; then
    echo "kept" >"$out/pnr/$variant$seed.status"
    return 0
  fi
  rm -f "$out/pnr/$variant$seed.key" "$out/pnr/$variant$seed.status"
  if [ -n "$standin" ]; then
    supervise timeout "${RELEASE_PNR_TIMEOUT:-10800}" "$standin/pnr" "$variant" "$seed" "$dir"
  else
    supervise timeout "${RELEASE_PNR_TIMEOUT:-10800}" make -o synth pnr VARIANT="$variant" SEED="$seed"
  fi >"$log" 2>&1 9>&-
  local status=$?
  local problem=""
  if ! grep -qE "^stage pnr_${variant}_${seed}: (running|inputs unchanged, kept)" "$log"; then
    problem="did not start (exit $status)"
  elif [ ! -s "$dir/report.json" ] || [ ! -s "$dir/routed.json" ] ||
       ! grep -q 'Program finished normally' "$dir/nextpnr.log" 2>/dev/null; then
    problem="nextpnr did not finish (exit $status)"
  elif grep '^ERROR' "$dir/nextpnr.log" | grep -qv 'Max frequency for clock'; then
    problem="nextpnr reported an error other than a missed clock"
  else
    if ! grep -q "^checks: $dir done" "$log"; then
      if [ -n "$standin" ]; then
        "$standin/checks" "$dir"
      else
        bash flow/checks.sh "$dir" "build/synth/$variant/rpc_link_top.json"
      fi >>"$log" 2>&1 9>&-
    fi
    grep -q "^checks: $dir done" "$log" || problem="the routed checks did not finish"
  fi
  if [ -n "$problem" ]; then
    echo "$problem" >"$out/pnr/$variant$seed.status"
    echo "release: variant $variant seed $seed $problem, log $log"
    return 1
  fi
  echo "finished" >"$out/pnr/$variant$seed.status"
  echo "$key" >"$out/pnr/$variant$seed.key"
  echo "release: variant $variant seed $seed finished (exit $status), log $log"
}

# Four seeds of each variant side by side
place_and_route() {
  local runs=() variant seed pid status=0
  for variant in A B; do
    for seed in 1 2 3 4; do
      route "$variant" "$seed" &
      runs+=($!)
      jobs_started+=($!)
    done
  done
  for pid in "${runs[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# Sign-off over the runs that finished; a run that did not finish fails it
sign_off() {
  local committed=$1 folders=() variant seed state unfinished=0 status
  for variant in A B; do
    for seed in 1 2 3 4; do
      state=$(cat "$out/pnr/$variant$seed.status" 2>/dev/null || echo "has no result")
      if [ "$state" = finished ] || [ "$state" = kept ]; then
        folders+=("$pnr_root/$variant/seed$seed")
      else
        echo "sign-off: variant $variant seed $seed $state, so the sign-off fails"
        unfinished=1
      fi
    done
  done
  [ ${#folders[@]} -gt 0 ] || return 1
  python3 scripts/pnr_report.py --sign-off "$committed" --out "$out/pnr.md" "${folders[@]}"
  status=$?
  [ $unfinished -eq 0 ] && [ $status -eq 0 ]
}

# Bitstreams of the committed seed
bitstreams() {
  local committed=$1 status=0 variant run
  for variant in A B; do
    run=$pnr_root/$variant/seed$committed
    if [ -s "$run/rpc_link_top.config" ]; then
      ecppack --compress "$run/rpc_link_top.config" "$out/rpc_link_$variant.bit" || status=1
      ls -l "$out/rpc_link_$variant.bit"
    else
      echo "release: $run has no routed configuration"
      status=1
    fi
  done
  return $status
}

# One full-length run, kept, watched, resumed or started
# It is keyed on its bench and case, not on the tree, so that a checkpoint survives a change elsewhere.
full_length() {
  local variant=$1
  local name=full_length_$(echo "$variant" | tr AB ab)
  local folder=$out/full_length/$variant
  local log=$out/logs/$name.log
  local probe state key status note begin=$SECONDS
  if ! probe=$(bash tb/top/full_length.sh --probe "$variant" "$folder" 9>&-) || [ -z "$probe" ]; then
    finish "$name" none 0 "FAIL (could not run)" "tb/top/full_length.sh --probe failed"
    return 1
  fi
  read -r state key note <<<"$probe"
  if [ "$state" = passed ]; then
    echo "release: $name kept, it passed before on the same bench and case"
    finish "$name" "$key" 0 pass kept
    return 0
  fi
  status=3
  if [ "$state" = running ] || [ "$state" = checkpoint ]; then
    local detail=$note
    [ "$state" = running ] && note="watched again, the simulation left by a stopped attempt ($detail)"
    [ "$state" = checkpoint ] && note="resumed from the checkpoint $detail"
    echo "$key $(date +%s) $note" >"$out/open/$name"
    echo "release: $name $note"
    supervise bash tb/top/full_length.sh --resume "$variant" "$folder" >"$log" 2>&1 9>&-
    status=$?
    if [ $status -eq 3 ]; then
      note="started again, since the checkpoint $detail could not be restored"
      echo "release: $name $note"
    fi
  else
    note="started, $note"
  fi
  if [ $status -eq 3 ]; then
    echo "$key $(date +%s) $note" >"$out/open/$name"
    echo "release: $name $note, log $log"
    supervise bash tb/top/full_length.sh "$variant" "$folder" >>"$log" 2>&1 9>&-
    status=$?
  fi
  local result=pass
  [ $status -eq 0 ] || result="FAIL (exit $status)"
  finish "$name" "$key" $((SECONDS - begin)) "$result" "$note"
  echo "release: $name $result after $((SECONDS - begin)) s"
  [ $status -eq 0 ]
}

# Record of the release so far
stages=(synthesis shell_map pnr sign_off bitstreams ci top_release spy_full four_state release10_registers
        full_length_a full_length_b coverage netlist_smoke_a netlist_smoke_b)
record() {
  local name result note key first stage_key count seconds
  local -A attempts=() wall=()
  first=$(grep "^$tree_key" "$out/attempts.tsv" | head -n 1 | cut -f2)
  while read -r stage_key count seconds; do
    attempts[$stage_key]=$count
    wall[$stage_key]=$seconds
  done < <(awk -F'\t' '{ key = $1 "/" $2; seconds[key] += $3; if ($5 != "kept") count[key]++ }
    END { for (key in seconds) print key, count[key] + 0, seconds[key] }' "$history")
  {
    echo "# Release run"
    echo
    echo "Release of $tree, first started at $first. This attempt, number" \
      "$(grep -c "^$tree_key" "$out/attempts.tsv"), started at $started. A stage that passed before on the same" \
      "inputs is kept, and its wall time is summed over the attempts on those inputs."
    echo
    echo "| Stage | This attempt | Result | Attempts | Wall time s |"
    echo "|---|---|---|---:|---:|"
    for name in "${stages[@]}"; do
      if [ -f "$out/result/$name" ]; then
        IFS=$'\t' read -r key result note <"$out/result/$name"
      elif [ -f "$out/open/$name" ]; then
        read -r key _ <"$out/open/$name"
        result="running"
        note="run"
      else
        echo "| $name | not reached | - | - | - |"
        continue
      fi
      echo "| $name | $note | $result | ${attempts[$key/$name]:-0} | ${wall[$key/$name]:-0} |"
    done
    echo
    echo "## Place and route"
    echo
    echo "| Run | Result |"
    echo "|---|---|"
    for name in A1 A2 A3 A4 B1 B2 B3 B4; do
      echo "| variant ${name:0:1} seed ${name:1} | $(cat "$out/pnr/$name.status" 2>/dev/null || echo "not run") |"
    done
    echo
    if [ -f "$out/logs/sign_off.log" ]; then
      echo "The summary of all runs that finished is in $out/pnr.md. Sign-off:"
      echo
      grep -E '^(pnr_report: sign-off|sign-off|pnr_report: FAIL)' "$out/logs/sign_off.log" | sed 's/^/    /'
      echo
    fi
    echo "## Full-length runs"
    for variant in A B; do
      echo
      name=full_length_$(echo "$variant" | tr AB ab)
      key=$(cut -f1 "$out/result/$name" 2>/dev/null || cut -d' ' -f1 "$out/open/$name" 2>/dev/null)
      echo "Attempts of variant $variant on its present bench and case:"
      echo
      awk -F'\t' -v key="$key" -v name="$name" '$1 == key && $2 == name { print "* " $5 ", " $3 " s, " $4 }' \
        "$history"
      echo
      if [ -s "$out/full_length/$variant/summary.txt" ]; then
        echo "Variant $variant ended with these lines:"
        echo
        sed 's/^/    /' "$out/full_length/$variant/summary.txt"
      else
        echo "Variant $variant has not ended."
        grep 'full_length: .* ms simulated' "$out/logs/$name.log" 2>/dev/null | tail -n 1 | sed 's/^/    /'
      fi
    done
  } >"$out/record.md"
}

# Full-length runs from the start, beside everything else
full_length A &
full_a=$!
full_length B &
full_b=$!
jobs_started+=($full_a $full_b)

# Synthesis of the shell and both cores, joined into each variant, and the shell netlist against the map
stage synthesis bash -c "make -j3 synth-shell synth-core-A synth-core-B && make synth VARIANT=A && make synth VARIANT=B"
stage shell_map python3 scripts/check_shell.py --netlist-only --map constraints/shell_map.json \
  --shell build/synth/shell/shell.json

# Four seeds of each variant side by side, each with every check, then the sign-off and the bitstreams
run_stage pnr place_and_route
run_stage sign_off sign_off "$committed_seed"
stage bitstreams bitstreams "$committed_seed"
record

# Tests, the release set of top-level cases, the spy capture at full length, the four-state run and the
# register block of the release 1.0 core, which needs the history of the checkout
stage ci make ci JOBS="$stage_jobs"
stage top_release env JOBS="$stage_jobs" make sim-top-release
stage spy_full bash tb/unit/spy/run.sh full
stage four_state bash tb/top/run.sh --icarus tests/cases/top/smoke_idle
stage release10_registers make sim-release10

# Coverage and the netlist smoke test of each variant
stage coverage env JOBS="$stage_jobs" bash scripts/coverage.sh "$out/coverage"
stage netlist_smoke_a bash scripts/netlist_smoke.sh A "$out/netlist_A"
stage netlist_smoke_b bash scripts/netlist_smoke.sh B "$out/netlist_B"
record

# Wait for the full-length runs
echo "release: waiting for the full-length runs"
wait $full_a
wait $full_b
record
cat "$out/record.md"
failed=()
for name in "${stages[@]}"; do
  [ "$(cut -f2 "$out/result/$name" 2>/dev/null)" = pass ] || failed+=("$name")
done

# Check that the stages left the tree as they found it, because a changed tracked file means the record
# no longer matches its commit
changes_after=$(git --no-optional-locks status --porcelain)
if [ "$changes_after" != "$changes" ]; then
  echo "release: the stages changed the tree (git status before and after):"
  diff <(echo "$changes") <(echo "$changes_after") | head -n 20
  failed+=(tree)
else
  echo "release: the tree is as it was at the start"
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "release: FAIL in ${failed[*]}"
  exit 1
fi
echo "release: every stage passed"
