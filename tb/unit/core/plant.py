#!/usr/bin/env python3
"""Planted faults that the core testbench must catch"""

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = Path(os.environ.get("CORE_BUILD", "build/unit/core"))
if not BUILD.is_absolute():
    BUILD = ROOT / BUILD
PLANT = BUILD / "plant"
VARIANTS = os.environ.get("PLANT_VARIANTS", "A B")

# Name, file, original text, faulty text
FAULTS = [
    ("late_age", "window_builder.sv", "(age[5:0] >= close_delay)", "(age[5:0] > close_delay)"),
    ("marker_ignored", "window_builder.sv", "owed_next[l] = owed[l] - 2'd1;", "owed_next[l] = owed[l];"),
    ("marker_resync_cycle", "window_builder.sv", "if (start_resync && owed_next[l] != 2'd3)",
     "if (start_resync && owed_next[l] != 2'd3 && !marker_lanes[l])"),
    ("stale_floor", "window_builder.sv", "(bx[5:0] >= STALE_STEPS)", "(bx[5:0] >= close_delay)"),
    ("link_edge", "strip_cell.sv", "return diff[TW] ? (size < TW'(window)) : (size <= TW'(window));",
     "return size < TW'(window);"),
    ("split_edge", "splitter.sv", "time_max - time_min > split_limit",
     "time_max - time_min >= split_limit"),
    ("quarter", "splitter.sv", "s1_time[m][11:10]", "s1_time[m][10:9]"),
    ("builder_write_clears", "wb_regs.sv", "late     <= late + {31'd0, late_inc};",
     "late     <= (selected && reg_we) ? 32'd0 : late + {31'd0, late_inc};"),
    ("short_write_decode", "core_regs.sv", "reg_we && !reg_ack) begin\n            case (offset)",
     "reg_we && !reg_ack) begin\n            case ({5'd0, offset[2:0]})"),
    ("queue_late_edge", "record_queue.sv", "assign cross_fits[c][j] = slack >= 9'(j);",
     "assign cross_fits[c][j] = slack > 9'(j);"),
    ("queue_depth", "record_queue.sv", "room   = {waiting <= 5'd29, waiting <= 5'd30, 1'b1};",
     "room   = {waiting <= 5'd30, waiting <= 5'd31, 1'b1};"),
    ("dropped_holds_place", "record_queue.sv", "kept    = kept + {1'b0, keep[i]};",
     "kept    = kept + {1'b0, take_valid[i]};"),
    ("resync_mute_short", "record_queue.sv", "mute <= 3'd7;", "mute <= 3'd3;"),
    ("late_count_one", "record_queue.sv", "dropped_inc <= 2'($countones(late));",
     "dropped_inc <= {1'b0, |late};"),
    ("budget_bound", "splitter.sv", "8'd117 - {age[6:0], 1'b0}", "8'd118 - {age[6:0], 1'b0}"),
    ("budget_phase", "splitter.sv", "{7'd0, !step_first}", "{7'd0, step_first}"),
    ("close_max", "core_regs.sv", "reg_wdata[5:0] <= CLOSE_DELAY_MAX",
     "reg_wdata[5:0] <= CLOSE_DELAY_MAX + 6'd1"),
    ("config_bins", "core_regs.sv", "3'd5:    setting_word = CORE_CONFIG;",
     "3'd5:    setting_word = {CORE_CONFIG[31:4], 4'd2};"),
    ("late_dropped_address", "core_regs.sv", "3'd6:    counter_word = late_dropped;",
     "3'd6:    counter_word = queue_full;"),
    ("overrun_whole_plane", "extractor.sv", "? over_total - over_taken : 8'd0;", "? over_total : 8'd0;"),
    ("bin_after_removal", "strip_bins.sv",
     "held_valid[i] <= pending[i] && !(remove && hit_bin_q == JW'(i + 1));",
     "held_valid[i] <= pending[i];"),
    ("owed_reset_clears", "window_builder.sv", "assign owed_clear = window_over ||",
     "assign owed_clear = rst || window_over ||"),
    ("owed_hold_kept", "window_builder.sv", "assign owed_clear = window_over || (!step_first && !step_seen);",
     "assign owed_clear = window_over;"),
    ("owed_top_lowered", "window_builder.sv", "(owed[l] == 2'd1 || owed[l] == 2'd2)", "(owed[l] != 2'd0)"),
    ("owed_top_unreached", "window_builder.sv", "if (start_resync && owed_next[l] != 2'd3)",
     "if (start_resync && owed_next[l] < 2'd2)"),
    ("owed_wraps", "window_builder.sv", "(owed[l] == 2'd1 || owed[l] == 2'd2)", "(owed[l] != 2'd3)"),
    ("marker_skipped_in_resync", "window_builder.sv", "if (marker_lanes[l] && (owed[l] == 2'd1",
     "if (marker_lanes[l] && !start_resync && (owed[l] == 2'd1"),
    ("window_end_late", "window_builder.sv", "(bx[5:0] >= STALE_STEPS)", "(bx[5:0] > STALE_STEPS)"),
    ("resync_cycle_hit", "window_builder.sv", "hit && (start_resync || (stale[wb_lane] && !window_over))",
     "hit && stale[wb_lane] && !window_over"),
]


def outcomes(copy):
    """Run the testbench on an RTL copy and return the failure lines of every case by variant."""
    result = subprocess.run(["bash", str(ROOT / "tb/unit/core/run.sh")], cwd=ROOT,
                            env=dict(os.environ, CORE_BUILD=str(BUILD), CORE_RTL=str(copy),
                                     VARIANTS=VARIANTS),
                            capture_output=True, text=True)
    found = {}
    variant = None
    for line in result.stdout.splitlines():
        if line.startswith("run.sh: variant ") and line.endswith(" cases"):
            variant = line.split()[2]
        elif "does not build" in line:
            found[(variant, "build")] = (line,)
        elif line.startswith("case ") and (": PASS" in line or ": FAIL" in line):
            name = line.split(":")[0][5:]
            found.setdefault((variant, name), ())
            if ": FAIL" in line:
                found[(variant, name)] += (line,)
        elif line.startswith("  FAIL ["):
            name = line[len("  FAIL ["):].split("]")[0]
            found[(variant, name)] = found.get((variant, name), ()) + (line,)
    return found


def copy_of(name, source):
    copy = PLANT / name
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    return copy


def label(key):
    return f"{key[1]} ({key[0]})"


def main():
    # Run the unchanged RTL first, so a case that already fails counts only when its failure changes.
    # Every fault is planted in this one copy, so an edit of rtl/core during the run changes nothing.
    print(f"plant: running the unchanged RTL, variants {VARIANTS}", flush=True)
    unchanged = copy_of("unchanged", ROOT / "rtl" / "core")
    baseline = outcomes(unchanged)
    if not baseline or any(key[1] == "build" for key in baseline):
        print("plant: the unchanged RTL does not build or run, no fault can be judged")
        return 1
    failing = sorted(label(key) for key, lines in baseline.items() if lines)
    print(f"plant: {len(baseline)} case runs, failing on the unchanged RTL: {', '.join(failing) or 'none'}")

    caught = 0
    for name, filename, old, new in FAULTS:
        copy = copy_of(name, unchanged)
        text = (copy / filename).read_text()
        if text.count(old) != 1:
            print(f"plant: {name}: original text found {text.count(old)} times, fault not planted")
            continue
        (copy / filename).write_text(text.replace(old, new))
        print(f"plant: {name}: running", flush=True)
        found = outcomes(copy)
        new_failures = [label(key) for key in sorted(found) if found[key] and not baseline.get(key)]
        changed = [label(key) for key in sorted(found) if found[key] and baseline.get(key)
                   and found[key] != baseline[key]]
        if not found:
            new_failures = ["the run"]
        if new_failures or changed:
            caught += 1
            text = ", ".join(new_failures) or "none"
            if changed:
                text += f"; failure changed in {', '.join(changed)}"
            print(f"plant: {name}: caught by {text}")
        else:
            print(f"plant: {name}: NOT caught")
    print(f"plant: {caught} of {len(FAULTS)} faults caught")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
