#!/usr/bin/env python3
"""Planted faults that the core testbench must catch"""

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit" / "core" / "plant"

# Name, file, original text, faulty text
FAULTS = [
    ("late_age", "window_builder.sv", "(age[5:0] >= close_delay)", "(age[5:0] > close_delay)"),
    ("marker_ignored", "window_builder.sv", "stale <= stale & ~marker_lanes;", "stale <= stale;"),
    ("link_edge", "strip_cell.sv", "return diff[TW] ? (size < TW'(window)) : (size <= TW'(window));",
     "return size < TW'(window);"),
    ("split_edge", "splitter.sv", "time_max - time_min > RW'(split_limit)",
     "time_max - time_min >= RW'(split_limit)"),
    ("quarter", "splitter.sv", "s1_time[m][11:10]", "s1_time[m][10:9]"),
    ("builder_write_clears", "wb_regs.sv", "late     <= late + {31'd0, late_inc};",
     "late     <= (selected && reg_we) ? 32'd0 : late + {31'd0, late_inc};"),
    ("short_write_decode", "core_regs.sv", "reg_we && !reg_ack) begin\n            case (offset)",
     "reg_we && !reg_ack) begin\n            case ({5'd0, offset[2:0]})"),
]


def main():
    caught = 0
    for name, filename, old, new in FAULTS:
        copy = BUILD / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "rtl" / "core", copy)
        text = (copy / filename).read_text()
        if text.count(old) != 1:
            print(f"plant: {name}: original text found {text.count(old)} times, fault not planted")
            continue
        (copy / filename).write_text(text.replace(old, new))
        print(f"plant: {name}: running", flush=True)
        result = subprocess.run([str(ROOT / "tb/unit/core/run.sh")], cwd=ROOT,
                                env=dict(os.environ, CORE_RTL=str(copy), VARIANTS="A"),
                                capture_output=True, text=True)
        failing = [line.split(":")[0][5:] for line in result.stdout.splitlines()
                   if line.startswith("case ") and ": FAIL" in line]
        if result.returncode != 0:
            caught += 1
            print(f"plant: {name}: caught by {', '.join(failing) or 'the run'}")
        else:
            print(f"plant: {name}: NOT caught")
    print(f"plant: {caught} of {len(FAULTS)} faults caught")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
