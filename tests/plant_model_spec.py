#!/usr/bin/env python3
"""Planted model faults that tests/test_model_spec.py must catch"""

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "unit" / "model_plant"

# Name, file, original text, faulty text
FAULTS = [
    ("bank_boundary", "calib.py", ") < 2048\n\n", ") <= 2048\n\n"),
    ("bank_in_hit", "calib.py", "CROSSING_MASK) < 2048:", "CROSSING_MASK) <= 2048:"),
    ("table_centre", "linearity.py", "(2 * below + hist)", "(2 * below)"),
    ("late_age", "window.py", "if age >= self.delay:", "if age > self.delay:"),
    ("stale_marker", "window.py", "if self.owed[lane]:", "if False:"),
    ("owed_top", "window.py", "if 0 < self.owed[lane] < OWED_TOP:", "if 0 < self.owed[lane]:"),
    ("stale_steps", "window.py", "step + STALE_STEPS", "step + max(delay, STALE_STEPS)"),
    ("reset_counts", "window.py", "        self.bins = {}\n        self.late = 0",
     "        self.bins = {}\n        self.owed = [0] * LANES\n        self.late = 0"),
    ("link_window", "array.py", "(r_high >> 4)) <= window", "(r_high >> 4)) < window"),
    ("duplicate_last", "array.py", "if hits and hits[-1][0] == newest:", "if False:"),
    ("inner_weight", "splitter.py", "else 2 for strip in strips", "else 1 for strip in strips"),
    ("split_limit", "splitter.py", "min(times) <= split_limit", "min(times) < split_limit"),
    ("clamp", "splitter.py", "+ 8, 0), 15)", "+ 8, 0), 14)"),
    ("deadline", "packet.py", "DEADLINE = 60", "DEADLINE = 61"),
    ("frame_size", "packet.py", ">= RECORDS_PER_FRAME", "> RECORDS_PER_FRAME"),
    ("expiry_edge", "packet.py", "(cycle is None or cycle > expiry)",
     "(cycle is None or cycle >= expiry)"),
    ("late_drop_edge", "packet.py", "drop_late and cycle > port_limit(crossing)",
     "drop_late and cycle >= port_limit(crossing)"),
]


def main():
    caught = 0
    for name, filename, old, new in FAULTS:
        copy = BUILD / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "model", copy / "model", ignore=shutil.ignore_patterns("__pycache__"))
        text = (copy / "model" / filename).read_text()
        if text.count(old) != 1:
            print(f"plant: {name}: original text found {text.count(old)} times, fault not planted")
            continue
        (copy / "model" / filename).write_text(text.replace(old, new))
        result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                                 str(ROOT / "tests" / "test_model_spec.py")],
                                cwd=copy, env=dict(os.environ, PYTHONPATH=str(copy)),
                                capture_output=True, text=True)
        failing = [line.split("::")[1].split(" ")[0] for line in result.stdout.splitlines()
                   if line.startswith("FAILED")]
        if result.returncode != 0 and failing:
            caught += 1
            print(f"plant: {name}: caught by {', '.join(failing)}")
        else:
            print(f"plant: {name}: NOT caught ({result.stdout.strip().splitlines()[-1:]})")
    print(f"plant: {caught} of {len(FAULTS)} faults caught")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
