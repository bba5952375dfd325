"""Release script with stand-ins for its heavy stages"""

import ctypes
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PR_SET_CHILD_SUBREAPER = 36
TOOLS = ["yosys", "yosys-config", "nextpnr-ecp5", "ecppack", "verilator", "verilator_coverage", "iverilog", "vvp",
         "rsvg-convert"]
STAGES = ["synthesis", "shell_map", "bitstreams", "ci", "top_release", "spy_full", "four_state",
          "release10_registers", "coverage", "netlist_smoke_a", "netlist_smoke_b"]

# Stand-in of every ordinary stage, which fails when STANDIN_EXIT_<stage> says so
STAGE = """#!/usr/bin/env bash
name=$(basename "$0")
echo "stand-in of $name"
variable=STANDIN_EXIT_$name
touch=STANDIN_TOUCH_$name
[ -z "${!touch:-}" ] || echo "changed by $name" >>"${!touch}"
exit "${!variable:-0}"
"""

# Stand-in of one place and route run through make, as nextpnr and the Makefile leave it
PNR = """#!/usr/bin/env python3
import json, os, sys
from pathlib import Path

variant, seed, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
run = variant + seed
if os.environ.get("STANDIN_NOT_STARTED") == run:
    print("make: *** [Makefile] Segmentation fault")
    sys.exit(139)
print(f"stage pnr_{variant}_{seed}: running bash flow/pnr.sh", flush=True)
for name in ("report.json", "routed.json"):
    (folder / name).unlink(missing_ok=True)
if os.environ.get("STANDIN_CRASH") == run:
    sys.exit(139)
nets = {"clk_core": 80.0, "clk_out": 120.0, "clk_gear": 240.0, "clk_eth": 125.0, "u_host.clk_eth_rx": 125.0,
        "clk_sdram": 100.0, **{f"g_board[{board}].u_rx.clk_rx": 120.0 for board in range(4)}}
core = float(os.environ.get("STANDIN_CORE_" + run, "85"))
fmax = {net: {"achieved": core if net == "clk_core" else 1.2 * target, "constraint": target}
        for net, target in nets.items()}
resources = ["LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCSC", "TRELLIS_IO"]
folder.mkdir(parents=True, exist_ok=True)
log = ["Info:         logic LUTs:  100/83640    1%", "Info:         carry LUTs:  10/83640    1%",
       "Info:      Total DFFs:     50/83640    1%", "Info: Routing complete."]
for net, entry in fmax.items():
    verdict = "PASS" if entry["achieved"] >= entry["constraint"] else "FAIL"
    log.append(f"Info: Max frequency for clock '{net}': {entry['achieved']:.2f} MHz "
               f"({verdict} at {entry['constraint']:.2f} MHz)")
for net in fmax:
    log += [f"Info: Critical path report for clock '{net}' (posedge -> posedge):",
            "Info: 1.0 ns logic, 2.0 ns routing"]
if core < 80:
    log.append(f"ERROR: Max frequency for clock 'clk_core': {core:.2f} MHz (FAIL at 80.00 MHz)")
log.append("Info: Program finished normally.")
(folder / "nextpnr.log").write_text("\\n".join(log) + "\\n")
(folder / "routed.json").write_text("{}")
(folder / "report.json").write_text(json.dumps({"fmax": fmax, "utilization": {
    resource: {"used": 1, "available": 10} for resource in resources}}))
(folder / "shell.txt").write_text("Result: pass\\n")
if core < 80:
    sys.exit(1)
os.execv(os.path.join(os.path.dirname(__file__), "checks"), ["checks", str(folder)])
"""

# Stand-in of flow/checks.sh
CHECKS = """#!/usr/bin/env bash
printf 'clock  pins  worst slack   skew  worst path\\n%s\\n\\nResult: pass\\n' \\
  'clk_core 2 0.100 0.300 a.Q (X1/Y1/SLICEA.FF0) -> b.M (X1/Y1/SLICEB.FF0)' >"$1/hold.txt"
echo "Result: pass" >"$1/globals.md"
echo "Result: pass" >"$1/crossings.md"
echo "checks: $1 done, exit status 0"
"""

# Stand-in of the case writer and of the full-length bench
FULL_LENGTH = """#!/usr/bin/env bash
if [ "${1:-}" = case ]; then
  mkdir -p "$2" && echo "stand-in case" >"$2/model_figures.txt"
  exit 0
fi
from=0
for argument in "$@"; do
  case $argument in +from=*) from=${argument#+from=} ;; esac
done
steps=${STANDIN_STEPS:-3}
for ((step = from + 1; step <= steps; step++)); do
  sleep "${STANDIN_SLEEP:-0}"
  echo "[$((step * 1000))] full-length: $step.000 ms simulated, $step slots passed, 0 failed"
done
echo "[$((steps * 1000))] PASS full-length: receive path, worst 180.0 ns"
echo "$steps passed, 0 failed"
"""

# CRIU stand-in: a dump notes the log size and the last crossing, a restore runs the bench on from there
CRIU = """#!/usr/bin/env bash
case "$1" in
  check)
    echo "Looks good." ;;
  dump)
    pid=$3 images=$5
    log=$(readlink "/proc/$pid/fd/1")
    size=$(stat -c %s "$log")
    printf '{"entries": [{"reg": {"name": "%s", "size": %s}}]}\\n' "$log" "$size" >"$images/files.img"
    tr '\\0' '\\n' <"/proc/$pid/cmdline" | tail -n +2 >"$images/command"
    echo "$log" >"$images/log"
    head -c "$size" "$log" | grep -c 'ms simulated' >"$images/step" ;;
  restore)
    images=$3
    mapfile -t command <"$images/command"
    "${command[@]}" +from="$(cat "$images/step")" >>"$(cat "$images/log")" 2>&1 ;;
esac
"""


def write_program(path, text):
    path.write_text(text)
    path.chmod(0o755)


@pytest.fixture
def bench(tmp_path):
    """Tools, stand-ins and an output folder of one test"""
    tools = tmp_path / "bin"
    tools.mkdir()
    for tool in TOOLS:
        write_program(tools / tool, "#!/bin/sh\necho 'Verilator 5.046 2025-01-01'\n")
    write_program(tools / "python3", f"#!/bin/sh\nexec {sys.executable} \"$@\"\n")
    write_program(tools / "criu", CRIU)
    write_program(tools / "crit", "#!/bin/sh\ncat \"$2\"\n")
    standin = tmp_path / "standin"
    standin.mkdir()
    for name in STAGES:
        write_program(standin / name, STAGE)
    write_program(standin / "pnr", PNR)
    write_program(standin / "checks", CHECKS)
    write_program(standin / "full_length", FULL_LENGTH)
    database = tmp_path / "iodb.json"
    database.write_text("{}")

    # Reach the output through a link, as build/ is a link into /var/cache
    cache = tmp_path / "cache"
    cache.mkdir()
    (tmp_path / "build").symlink_to(cache)
    env = {"PATH": f"{tools}:/usr/bin:/bin", "HOME": str(tmp_path), "TRELLIS_DB": str(database),
           "RELEASE_STANDIN": str(standin), "RELEASE_OUT": str(tmp_path / "build" / "release"),
           "RELEASE_PNR": str(tmp_path / "pnr"), "RELEASE_DIRTY": "1", "RELEASE_HEARTBEAT": "1",
           "FULL_LENGTH_POLL": "0.1", "CHECKPOINT_SECONDS": "0"}
    return {"env": env, "tools": tools, "standin": standin, "out": tmp_path / "build" / "release",
            "pnr": tmp_path / "pnr"}


def release(bench, wait=True, **variables):
    env = dict(bench["env"], **variables)
    print("test_release: running scripts/release.sh with", " ".join(f"{k}={v}" for k, v in variables.items()),
          flush=True)
    process = subprocess.Popen(["bash", "scripts/release.sh"], cwd=ROOT, env=env, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    if not wait:
        return process
    output, _ = process.communicate(timeout=120)
    print(output[-4000:], flush=True)
    return process.returncode, output


def record(bench):
    return (bench["out"] / "record.md").read_text()


def row(text, stage):
    return next(line for line in text.splitlines() if line.startswith(f"| {stage} |"))


def probe(bench, variant, folder):
    env = dict(bench["env"], FULL_LENGTH_STANDIN=str(bench["standin"] / "full_length"))
    result = subprocess.run(["bash", "tb/top/full_length.sh", "--probe", variant, str(folder)], cwd=ROOT, env=env,
                            capture_output=True, text=True, check=True)
    print("test_release: probe of variant", variant, "says", result.stdout.strip(), flush=True)
    return result.stdout.strip()


def reap(pid):
    """Wait until a killed process is gone, reaping it once it has been handed to this one"""
    deadline = time.time() + 10
    while Path(f"/proc/{pid}").exists():
        try:
            os.waitpid(pid, 0)
        except ChildProcessError:
            assert time.time() < deadline, f"process {pid} was not reaped"
            time.sleep(0.05)


def stop_with_checkpoints(bench, **variables):
    """Start a release, wait for a checkpoint of both full-length runs and stop everything, as a shutdown does"""
    # Adopt the simulations that lose their parent and reap them, since a restore needs their process IDs free
    libc = ctypes.CDLL(None, use_errno=True)
    libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0)
    process = release(bench, wait=False, STANDIN_STEPS="400", STANDIN_SLEEP="0.05", **variables)
    folders = [bench["out"] / "full_length" / variant for variant in "AB"]
    deadline = time.time() + 60
    while not all((folder / "checkpoint" / "complete").exists() for folder in folders):
        assert time.time() < deadline, "no checkpoint within 60 s"
        assert process.poll() is None, process.stdout.read()
        time.sleep(0.2)
    process.send_signal(signal.SIGTERM)
    print(process.communicate(timeout=30)[0][-2000:], flush=True)
    for folder in folders:
        pid = int((folder / "pid").read_text())
        os.kill(pid, signal.SIGKILL)
        reap(pid)
    libc.prctl(PR_SET_CHILD_SUBREAPER, 0, 0, 0, 0)
    return folders


def test_crashed_stage_runs_again_and_the_rest_is_kept(bench):
    status, output = release(bench, STANDIN_EXIT_ci="139")
    assert status == 1 and "release: FAIL in ci" in output
    text = record(bench)
    assert row(text, "ci").startswith("| ci | run | FAIL (exit 139) | 1 |")
    assert row(text, "sign_off").startswith("| sign_off | run | pass |")
    assert "started, no checkpoint" in row(text, "full_length_a")
    assert "    3 passed, 0 failed" in text

    status, output = release(bench)
    assert status == 0, output
    assert "release: the tree is as it was at the start" in output
    text = record(bench)
    assert row(text, "ci").startswith("| ci | run | pass | 2 |")
    for stage in [name for name in STAGES if name != "ci"] + ["pnr", "sign_off", "full_length_a", "full_length_b"]:
        assert row(text, stage).startswith(f"| {stage} | kept | pass | 1 |"), row(text, stage)


def test_missing_tool_fails_early(bench):
    (bench["tools"] / "criu").unlink()
    status, output = release(bench)
    assert status == 2
    assert "release: missing: criu" in output
    assert not (bench["out"] / "record.md").exists()

    write_program(bench["tools"] / "criu", "#!/bin/sh\necho 'Error: no CONFIG_CHECKPOINT_RESTORE'\nexit 1\n")
    status, output = release(bench)
    assert status == 2 and "'criu check' fails" in output


def test_dirty_tree_is_refused(bench):
    dirty = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], cwd=ROOT, capture_output=True,
                           text=True).stdout.strip()
    env = dict(bench["env"])
    del env["RELEASE_DIRTY"]
    result = subprocess.run(["bash", "scripts/release.sh"], cwd=ROOT, env=env, capture_output=True, text=True,
                            timeout=120)
    print(result.stdout[-3000:], result.stderr)
    if dirty:
        assert result.returncode == 2 and "uncommitted changes" in result.stdout
        assert not (bench["out"] / "record.md").exists()
    else:
        print("test_release: the tree is clean, so the release must run and name the commit")
        assert result.returncode == 0 and ", clean tree, first started" in record(bench)


def test_stage_that_changes_the_tree_fails(bench, tmp_path):
    # Run in a clean clone that holds this tree's scripts, so that a stand-in can change a tracked file
    clone = tmp_path / "clone"
    subprocess.run(["git", "clone", "-q", "--no-hardlinks", str(ROOT), str(clone)], check=True)
    for name in ("scripts/release.sh", "scripts/stage.py", "scripts/pnr_report.py", "tb/top/full_length.sh"):
        (clone / name).write_bytes((ROOT / name).read_bytes())
    git = ["git", "-C", str(clone), "-c", "user.name=test", "-c", "user.email=test@localhost"]
    subprocess.run(git + ["commit", "-q", "-a", "--allow-empty", "-m", "scripts of the tree under test"], check=True)
    (clone / "build").symlink_to(tmp_path / "cache")
    env = dict(bench["env"], STANDIN_TOUCH_coverage="README.md")
    del env["RELEASE_DIRTY"]
    print("test_release: running the clone's scripts/release.sh with a coverage stand-in that edits README.md",
          flush=True)
    result = subprocess.run(["bash", "scripts/release.sh"], cwd=clone, env=env, capture_output=True, text=True,
                            timeout=120)
    print(result.stdout[-3000:], result.stderr)
    assert result.returncode == 1
    assert "release: the stages changed the tree" in result.stdout
    assert "release: FAIL in tree" in result.stdout


def test_sign_off_not_met_fails_and_reports_every_run(bench):
    status, output = release(bench, STANDIN_CORE_A1="79.5", STANDIN_CORE_A3="71.6", STANDIN_CORE_A4="76.7")
    assert status == 1
    text = record(bench)
    assert row(text, "pnr").startswith("| pnr | run | pass |")
    assert row(text, "sign_off").startswith("| sign_off | run | FAIL (exit 1) |")
    assert "variant A: a clock is not met on the committed seed 1" in text
    report = (bench["out"] / "pnr.md").read_text()
    assert "| clk_core | 80.0 | 79.5 not met | 85.0 met | 71.6 not met | 76.7 not met | 85.0 met" in report
    assert "release: FAIL in sign_off" in output


def test_crashed_run_fails_the_sign_off(bench):
    # Complete folders of an earlier run, which a run that crashes must not pass for its own
    for variant, seed in (("B", "3"), ("A", "2")):
        subprocess.run([bench["standin"] / "pnr", variant, seed, bench["pnr"] / variant / f"seed{seed}"],
                       env=bench["env"], check=True, capture_output=True)

    status, output = release(bench, STANDIN_NOT_STARTED="B3", STANDIN_CRASH="A2")
    assert status == 1
    text = record(bench)
    assert "| variant B seed 3 | did not start (exit 139) |" in text
    assert "| variant A seed 2 | nextpnr did not finish (exit 139) |" in text
    assert "sign-off: variant B seed 3 did not start (exit 139), so the sign-off fails" in text
    assert row(text, "pnr").startswith("| pnr | run | FAIL (exit 1) |")
    assert row(text, "sign_off").startswith("| sign_off | run | FAIL (exit 1) |")


def test_stopped_run_resumes_from_its_checkpoint(bench):
    folders = stop_with_checkpoints(bench)
    crossings = []
    for variant, folder in zip("AB", folders):
        state = probe(bench, variant, folder)
        assert state.startswith("checkpoint "), state
        crossings.append(int(state.split()[-1]))

    status, output = release(bench, STANDIN_STEPS="400")
    assert status == 0, output
    text = record(bench)
    for stage, crossing in zip(("full_length_a", "full_length_b"), crossings):
        assert "resumed from the checkpoint of" in row(text, stage)
        assert f"at crossing {crossing} |" in row(text, stage)
        assert "| pass | 2 |" in row(text, stage)
    assert "    400 passed, 0 failed" in text
    log = (folders[0] / "sim.log").read_text()
    assert log.count("ms simulated") == 400, "the restored run repeated or lost lines"


def test_stale_checkpoint_is_not_resumed(bench):
    folders = stop_with_checkpoints(bench)

    # Change the bench, so that the checkpoints are of another build
    (bench["standin"] / "full_length").write_text(FULL_LENGTH + "# changed\n")
    env = dict(bench["env"], FULL_LENGTH_STANDIN=str(bench["standin"] / "full_length"))
    result = subprocess.run(["bash", "tb/top/full_length.sh", "--resume", "A", str(folders[0])], cwd=ROOT, env=env,
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 3 and "is of another bench or case" in result.stdout

    status, output = release(bench)
    assert status == 0, output
    text = record(bench)
    assert "started, the checkpoint in" in row(text, "full_length_a")
    assert "| pass | 1 |" in row(text, "full_length_a")
