#!/usr/bin/env bash
# Full-length whole-board run
set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tb/top/full_length.sh [--resume | --probe] [--exponent N] [--after-swap CROSSINGS] [--spy-limit WORDS] [--traffic CROSSINGS] <variant A or B> <out folder>"
  echo "0 passed, 1 failed"
  exit 1
}

# Read the options
mode=start
extra=""
while [ $# -gt 0 ]; do
  case "$1" in
    --resume) mode=resume; shift ;;
    --probe) mode=probe; shift ;;
    --exponent|--after-swap|--spy-limit|--traffic) [ $# -ge 2 ] || usage; extra="$extra $1 $2"; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage
variant=$1
out=$2
if [ "$variant" != "A" ] && [ "$variant" != "B" ]; then
  echo "full_length: variant '$variant' is neither A nor B"
  usage
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
name=full_length_$(echo "$variant" | tr AB ab)
case_dir=$out/case
log=$out/sim.log
checkpoint=$out/checkpoint
bench=$out/build/obj/Vfull_length
threads=${FULL_LENGTH_THREADS:-1}
period=${CHECKPOINT_SECONDS:-1800}
poll=${FULL_LENGTH_POLL:-60}
python=${PYTHON:-python3}
start=$SECONDS

say() {
  echo "[$(date -u +%H:%M:%S)] full_length: $*"
}

verdict() {
  echo "$1 passed, $2 failed"
  exit "$3"
}

# A finished run that its parent has not reaped yet counts as ended
alive() {
  [ -r "/proc/$1/stat" ] && ! grep -q '^[0-9]* ([^)]*) Z' "/proc/$1/stat"
}

# FULL_LENGTH_STANDIN names a short program that stands in for the case writer, the bench and the
# simulation, so that the resume logic and the release script can be tested in seconds.
standin=${FULL_LENGTH_STANDIN:-}

# Key the case on the model sources and the case options
case_key=$( (echo "$variant$extra"; cat model/*.py) | sha256sum | cut -d' ' -f1)

# Key the bench on its options and sources
rtl_files=$(grep -v '^#' rtl/files.f | grep -v '^ *$')
model_files=$(find sim/ecp5 -name '*.v' | sort)
tb_files="tb/models/sdram_model.sv tb/top/tb_top_pkg.sv tb/top/fe_board.sv tb/top/out_rx.sv tb/top/rgmii_phy.sv
    tb/top/host_driver.sv tb/top/tb_top.sv tb/top/full_length.sv"
sources="$rtl_files $model_files $tb_files"
number=0
[ "$variant" = "B" ] && number=1
options="--binary --timing --timescale 1ns/1ps --sched-zero-delay --output-split-cfuncs 2000 -Wno-MULTITOP +define+NO_COPY_PLANTS
    --threads $threads -GVARIANT=$number -GSDRAM_STORE_BITS=24 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O0"
stamp=$( (echo "$variant $options $sources"; cat $sources) | sha256sum | cut -d' ' -f1)
if [ -n "$standin" ]; then
  case_key=$( (echo "$case_key"; cat "$standin") | sha256sum | cut -d' ' -f1)
  stamp=$( (echo "$stamp"; cat "$standin") | sha256sum | cut -d' ' -f1)
fi

# A run is known by its bench and its case
key=$(echo "$stamp $case_key" | sha256sum | cut -c1-16)

# Process of a simulation that this folder started and that is still going
simulation() {
  local pid
  pid=$(cat "$out/pid" 2>/dev/null) || return 1
  alive "$pid" && tr '\0' '\n' <"/proc/$pid/cmdline" 2>/dev/null | grep -qxF "$bench" && echo "$pid"
}

# Newest complete checkpoint of this bench and case, or why there is none
# A stop between the two renames of a new checkpoint leaves it under .new or .old.
usable_checkpoint() {
  local folder reason="no checkpoint"
  for folder in "$checkpoint" "$checkpoint.new" "$checkpoint.old"; do
    [ -f "$folder/complete" ] || continue
    if [ "$(cat "$folder/key")" != "$key" ]; then
      reason="the checkpoint in $folder is of another bench or case"
    elif [ "$(cat "$out/build/stamp" 2>/dev/null)" != "$stamp" ] || [ ! -x "$bench" ]; then
      reason="the bench that the checkpoint in $folder needs is no longer built"
    elif [ "$(cat "$case_dir/done" 2>/dev/null)" != "$case_key" ]; then
      reason="the case that the checkpoint in $folder reads is no longer there"
    else
      echo "$folder"
      return 0
    fi
  done
  echo "$reason"
  return 1
}

# Report what a rerun would do: passed, running, checkpoint or none, then the run key
if [ "$mode" = "probe" ]; then
  if [ "$(cat "$out/passed" 2>/dev/null)" = "$key" ]; then
    echo "passed $key"
  elif pid=$(simulation) && [ "$(cat "$out/run_key" 2>/dev/null)" = "$key" ]; then
    echo "running $key process $pid"
  elif folder=$(usable_checkpoint); then
    echo "checkpoint $key of $(cat "$folder/time") at crossing $(cat "$folder/crossing")"
  else
    echo "none $key $folder"
  fi
  exit 0
fi

if [ "$mode" = "resume" ]; then
  if pid=$(simulation) && [ "$(cat "$out/run_key" 2>/dev/null)" = "$key" ]; then
    say "$name is still running as process $pid, watching it again"
  else
    if ! folder=$(usable_checkpoint); then
      say "nothing to resume: $folder"
      verdict 0 1 3
    fi
    if ! command -v criu >/dev/null; then
      say "--resume needs criu, which is not installed"
      verdict 0 1 3
    fi

    # Wait for the frozen process ID to be free, since a restore needs that exact ID
    pid=$(cat "$folder/pid")
    for second in $(seq 30); do
      [ -e "/proc/$pid" ] || break
      sleep 1
    done
    if [ -e "/proc/$pid" ]; then
      say "process ID $pid is taken by '$(tr '\0' ' ' <"/proc/$pid/cmdline" | cut -c1-60)', so the checkpoint cannot be restored"
      verdict 0 1 3
    fi

    # Cut the log back to its length at the checkpoint, as the restored process expects
    truncate -s "$(cat "$folder/log_size")" "$log"
    say "restoring $name from the checkpoint of $(cat "$folder/time") at crossing $(cat "$folder/crossing")"
    if ! criu restore -D "$folder/images" --shell-job -d -o restore.log >/dev/null 2>&1; then
      tail -n 5 "$folder/images/restore.log"
      say "restore failed"
      verdict 0 1 3
    fi
    echo "$pid" >"$out/pid"
  fi
else
  # Stop a simulation that an earlier start of this folder left running, so that two never share the log
  if pid=$(simulation); then
    say "stopping the earlier simulation of this folder, process $pid"
    kill "$pid"
    while alive "$pid"; do sleep 1; done
  fi
  rm -rf "$checkpoint" "$checkpoint.new" "$checkpoint.old" "$out/passed" "$out/result" "$out/summary.txt"

  # Write the case, unless a complete one is there
  if [ -f "$case_dir/done" ] && [ "$(cat "$case_dir/done")" = "$case_key" ]; then
    say "case $case_dir is up to date"
  else
    rm -rf "$case_dir"
    say "writing the case into $case_dir"
    if [ -n "$standin" ]; then
      "$standin" case "$case_dir" >"$out/case.log" 2>&1
    else
      PYTHONPATH=. $python -m model.full_length --variant "$variant" --out "$case_dir" $extra >"$out/case.log" 2>&1
    fi
    status=$?
    if [ $status -ne 0 ]; then
      tail -n 20 "$out/case.log"
      say "case generation failed"
      verdict 0 1 1
    fi
    echo "$case_key" >"$case_dir/done"
    cat "$case_dir/model_figures.txt"
  fi

  # Build the bench with the full-length monitors as a second top module
  if [ -f "$out/build/stamp" ] && [ "$(cat "$out/build/stamp")" = "$stamp" ] && [ -x "$bench" ]; then
    say "bench of variant $variant is up to date"
  else
    rm -rf "$out/build"
    mkdir -p "$out/build/obj"
    say "building the bench of variant $variant with $threads threads"
    if [ -n "$standin" ]; then
      cp "$standin" "$bench" >"$out/build/build.log" 2>&1
    else
      MAKEFLAGS= TMPDIR=${TMPDIR:-/tmp} verilator $options -j "${BUILD_JOBS:-3}" tb/top/verilator.vlt \
        -Mdir "$out/build/obj" -o Vfull_length $sources >"$out/build/build.log" 2>&1
    fi
    status=$?
    if [ $status -ne 0 ]; then
      grep -E '%Error|error' "$out/build/build.log" | head -20
      say "build failed"
      verdict 0 1 1
    fi
    echo "$stamp" >"$out/build/stamp"
  fi

  # Start the run in its own session, so that a checkpoint holds it alone
  seed=$(printf '%s' "$name" | cksum | cut -d' ' -f1)
  say "starting $name, seed $seed, log in $log"
  setsid stdbuf -oL "$bench" +case="$case_dir" +seed="$seed" </dev/null >"$log" 2>&1 &
  pid=$!
  echo "$pid" >"$out/pid"
  echo "$key" >"$out/run_key"
fi

# Report progress and take a checkpoint every period
# Without criu the run goes on but keeps no checkpoint, so a stop makes it start over; say so once.
command -v criu >/dev/null || say "criu not found: no checkpoint is taken until it is installed, so a stopped run starts over"
last_checkpoint=$SECONDS
while alive "$pid"; do
  sleep "$poll"
  line=$(grep 'full-length: .* ms simulated' "$log" | tail -n 1)
  [ -n "$line" ] && say "${line#*full-length: }"
  if [ $((SECONDS - last_checkpoint)) -ge "$period" ] && command -v criu >/dev/null && alive "$pid"; then
    rm -rf "$checkpoint.new"
    mkdir -p "$checkpoint.new/images"
    if criu dump -t "$pid" -D "$checkpoint.new/images" --leave-running --shell-job -o dump.log >/dev/null 2>&1; then
      # The restored process expects its log at the length it had when it was frozen. CRIU names the
      # log by its physical path, so a link in the path (build/ into /var/cache) is resolved first.
      crit show "$checkpoint.new/images/files.img" | $python -c "
import json, sys
for entry in json.load(sys.stdin)['entries']:
    if entry.get('reg', {}).get('name') == sys.argv[1]:
        print(entry['reg']['size'])
" "$(readlink -f "$log")" >"$checkpoint.new/log_size"
    fi
    if [ -s "$checkpoint.new/log_size" ]; then
      echo "$pid" >"$checkpoint.new/pid"
      echo "$key" >"$checkpoint.new/key"
      date -u +%Y-%m-%dT%H:%M:%SZ >"$checkpoint.new/time"
      head -c "$(cat "$checkpoint.new/log_size")" "$log" | grep -o '^\[[0-9]*\]' | tail -n 1 | tr -d '[]' \
        >"$checkpoint.new/crossing"
      touch "$checkpoint.new/complete"

      # Swap in the new checkpoint, keeping one complete checkpoint at every moment
      rm -rf "$checkpoint.old"
      [ -d "$checkpoint" ] && mv "$checkpoint" "$checkpoint.old"
      mv "$checkpoint.new" "$checkpoint"
      rm -rf "$checkpoint.old"
      say "checkpoint at crossing $(cat "$checkpoint/crossing"), $(du -sh "$checkpoint" | cut -f1)"
    else
      tail -n 3 "$checkpoint.new/images/dump.log"
      say "checkpoint failed, the run goes on"
    fi
    last_checkpoint=$SECONDS
  fi
done

# Judge the run by its summary line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
grep -E 'full-length: (receive path|lane FIFO|window bin|output frame|spy board|loss counters)' "$log"
say "run ended after $((SECONDS - start)) s: ${summary:-no summary line}"
checks_failed=$(echo "$summary" | sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p')
checks_passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed, [0-9]* failed$/\1/p')

# A simulation that died without its summary keeps its checkpoint, so that it can be resumed
if [ -z "$summary" ]; then
  verdict 0 1 1
fi

# Keep the summary of an ended run, and the key of a run that passed
{
  grep -E 'full-length: (receive path|lane FIFO|window bin|output frame|spy board|loss counters)' "$log"
  echo "$summary"
} >"$out/summary.txt"
rm -rf "$checkpoint" "$checkpoint.new" "$checkpoint.old"
if [ "$checks_failed" = "0" ] && [ "${checks_passed:-0}" -gt 0 ] && grep -q 'PASS full-length: receive path' "$log"; then
  echo "$key" >"$out/passed"
  verdict 1 0 0
fi
verdict 0 1 1
