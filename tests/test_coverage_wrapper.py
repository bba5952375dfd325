"""Coverage wrapper tests"""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "scripts" / "coverage_verilator.sh"

# Stand-in verilator that links its binary only when it is missing, as make does for an up-to-date build
STANDIN = """\
#!/usr/bin/env bash
mdir=obj_dir
binary=""
while [ $# -gt 0 ]; do
  case "$1" in
    -Mdir) mdir=$2; shift ;;
    -o) binary=$2; shift ;;
  esac
  shift
done
mkdir -p "$mdir"
if [ ! -e "$mdir/$binary" ]; then
  printf '#!/usr/bin/env bash\\necho "bench ran with $*"\\n' >"$mdir/$binary"
  chmod +x "$mdir/$binary"
fi
"""


def build(tmp_path, environment):
    command = ["bash", str(WRAPPER), "--binary", "-j", "0", "-Mdir", str(tmp_path / "build" / "bench"),
               "-o", "Vbench", "bench.sv"]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=60)
    print(result.stdout + result.stderr)
    assert result.returncode == 0


def test_rebuild_in_a_used_folder_keeps_a_working_launcher(tmp_path):
    standin = tmp_path / "verilator"
    standin.write_text(STANDIN)
    standin.chmod(0o755)
    environment = dict(os.environ, COVERAGE_VERILATOR=str(standin), COVERAGE_DATA=str(tmp_path / "data"))

    # Build twice into one folder, the second time with nothing to relink
    build(tmp_path, environment)
    build(tmp_path, environment)

    binary = tmp_path / "build" / "bench" / "Vbench"
    result = subprocess.run([str(binary), "+case=one"], capture_output=True, text=True, timeout=20)
    print(result.stdout + result.stderr)
    assert result.returncode == 0
    assert "bench ran with +verilator+coverage+file+" in result.stdout
    assert "+case=one" in result.stdout
    assert len(list((tmp_path / "data").glob("bench-*.dat"))) == 1
