#!/usr/bin/env python3
"""Planted faults that the calibration unit testbench must catch"""

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit" / "cal" / "plant"

# Name, file, original text, faulty text
FAULTS = [
    ("bank_rule", "cal_unit.sv", "!since_swap[11]", "since_swap[11]"),
    ("stale_swaps", "cal_unit.sv", "swap_armed && frozen[s1_channel]", "swap_armed"),
    ("no_sign", "cal_unit.sv", "{{12{s1_offset[13]}}", "{{12{1'b0}}"),
    ("pop_in_reset", "cal_unit.sv", "grant_any && !rst && !host_issue", "grant_any && !host_issue"),
    ("start_taken", "cal_unit.sv", "start_request && (state == ST_BUILD || state == ST_SWAP)",
     "start_request && (state == ST_BUILD)"),
    ("table_refusal_uncounted", "cal_unit.sv", "|| host_table_refused)", ")"),
    ("table_write_in_build", "cal_unit.sv",
     "SLOT_TABLE_WRITE &&\n                              !(state == ST_BUILD || state == ST_SWAP)",
     "SLOT_TABLE_WRITE &&\n                              !(state == ST_SWAP)"),
    ("early_timeout", "cal_unit.sv", "steps == timeout", "steps == timeout / 2"),
    ("empty_uncounted", "cal_unit.sv", "empty_count <= empty_count + 32'd1", "empty_count <= empty_count"),
    ("no_forwarding", "cal_hist.sv", "if (h2_near)", "if (1'b0)"),
    ("narrow_sum", "cal_unit.sv", "logic [17:0] below;", "logic [16:0] below;"),
    ("host_read_unforwarded", "cal_hist.sv",
     "if (h2_near)\n      value = near_count;\n    else if (h2_far)",
     "if (h2_near && h2_read_kind != 2'd2)\n      value = near_count;\n    else if (h2_far && h2_read_kind != 2'd2)"),
    ("hits_in_late", "cal_unit.sv", "if (s1_hit)\n      hits_count <= hits_count + 32'd1;",
     "if (spy_valid)\n      hits_count <= hits_count + 32'd1;"),
]

# Faults that only a full 2^17 build shows
FULL = {"narrow_sum"}


def main():
    names = sys.argv[1:] or [fault[0] for fault in FAULTS]
    caught = 0
    for name, filename, old, new in FAULTS:
        if name not in names:
            continue
        copy = BUILD / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "rtl" / "cal", copy)
        text = (copy / filename).read_text()
        if text.count(old) != 1:
            print(f"plant: {name}: original text found {text.count(old)} times, fault not planted")
            continue
        (copy / filename).write_text(text.replace(old, new))
        print(f"plant: {name}: running", flush=True)
        options = [] if name in FULL else ["+only=short"]
        result = subprocess.run([str(ROOT / "tb/unit/cal/run.sh")] + options, cwd=ROOT,
                                env=dict(os.environ, CAL_RTL=str(copy)),
                                capture_output=True, text=True)
        failing = [line for line in result.stdout.splitlines() if line.startswith("failed: ")]
        if result.returncode != 0:
            caught += 1
            print(f"plant: {name}: caught by {', '.join(f[8:] for f in failing) or 'the run'}")
        else:
            print(f"plant: {name}: NOT caught")
    print(f"plant: {caught} of {len(names)} faults caught")
    return 0 if caught == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
