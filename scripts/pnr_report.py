#!/usr/bin/env python3
"""Place and route summary of one or more nextpnr runs"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_crossings import CrossingList, InputError  # noqa: E402

PROJECT_TARGETS = {
    "clk_core": 80.0,
    "clk_out": 120.0,
    "clk_rx[0]": 120.0,
    "clk_rx[1]": 120.0,
    "clk_rx[2]": 120.0,
    "clk_rx[3]": 120.0,
    "clk_gear": 240.0,
    "clk_eth": 125.0,
    "clk_eth_rx": 125.0,
    "clk_sdram": 100.0,
}

RESOURCES = ["LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCSC", "TRELLIS_IO"]

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CONSTRAINT_LINE = re.compile(r"(?:constraining clock net '([^']+)' to|Derived frequency constraint of) "
                             r"([\d.]+) MHz(?: for net (\S+))?")
PATH_HEADER = re.compile(r"Critical path report for (?:clock '([^']+)' \((\w+) -> (\w+)\)|"
                         r"cross-domain path '([^']+)' -> '([^']+)'):")
PATH_STEP = re.compile(r"Info:\s+(?:(clk-to-q|routing|logic|setup|source)\s+)?([\d.]+)\s+([\d.]+)\s+"
                       r"(Source|Net|Setup)\s+(\S+)")
PATH_SINK = re.compile(r"Info:\s+Sink\s+(\S+)")
PATH_TOTAL = re.compile(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing")
LOGIC_UTIL = re.compile(r"Info:\s+(Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs):\s+(\d+)/\s*(\d+)")
NO_PATHS = re.compile(r"Clock '([^']+)' has no interior paths")


# Outputs that flow/checks.sh writes into a run folder
CHECK_OUTPUTS = [
    ("hold", "hold.txt", "scripts/check_hold.py"),
    ("globals", "globals.md", "scripts/check_globals.py"),
    ("crossings", "crossings.md", "scripts/check_crossings.py"),
    ("shell", "shell.txt", "scripts/check_shell.py"),
]
SEED_FOLDER = re.compile(r"^seed(\d+)$")
STOPPED = "stopped.txt"
CHECK_RESULT = re.compile(r"^Result: (pass|FAIL)")
HOLD_HEADER = re.compile(r"^clock\s+pins\s+worst slack\s+skew\s+worst path$")
HOLD_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(\d+\.\d+)\s+(\S+) \(([^()]+)\) -> (\S+) \(([^()]+)\)$")


class ReportError(Exception):
    pass


def step(message):
    print(f"pnr_report: {message}", flush=True)


def hold_rows(lines):
    """Worst path of every clock from the table of a hold report, and what kept it from being read"""
    starts = [index for index, line in enumerate(lines) if HOLD_HEADER.match(line)]
    if len(starts) != 1:
        return [], "no clock table"
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            break
        match = HOLD_ROW.match(line)
        if match is None:
            return [], f"table line not understood: {line.strip()[:80]}"
        clock, pins, slack, skew, launch, launch_bel, capture, capture_bel = match.groups()
        rows.append({"clock": clock, "pins": int(pins), "slack": float(slack), "skew": float(skew),
                     "launch": launch, "launch_bel": launch_bel, "capture": capture, "capture_bel": capture_bel})
    if not rows:
        return [], "no clock rows"
    return rows, None


def clock_candidates(name):
    names = [name]
    stripped = name
    if stripped.startswith("$glbnet$"):
        stripped = stripped[len("$glbnet$"):]
    for suffix in ("$TRELLIS_IO_IN",):
        if stripped.endswith(suffix):
            stripped = stripped[: -len(suffix)]
    if stripped != name:
        names.append(stripped)
    return names


class Run:
    def __init__(self, folder, clock_list):
        self.folder = Path(folder)
        # A folder <variant>/seed<N> is labelled with both, so that two variants never share a label
        self.label = self.folder.name
        if SEED_FOLDER.match(self.folder.name) and self.folder.parent.name:
            self.label = f"{self.folder.parent.name} {self.folder.name}"
        self.names = clock_list
        self.report = self._report(self.folder / "report.json")
        self.log = self._log(self.folder / "nextpnr.log")
        self.selectors = self._selectors(self.folder / "routed.json")
        self.checks = {name: self._check(file_name) for name, file_name, _script in CHECK_OUTPUTS}

        # A hold report without its clock table decides nothing
        hold = self.checks["hold"]
        hold["rows"], hold["problem"] = hold_rows(hold["lines"])
        if hold["state"] in ("pass", "FAIL") and hold["problem"]:
            hold["state"] = "unreadable"

    def project_name(self, net):
        if net == "<async>":
            return "async"
        named = self.names.domain_of(clock_candidates(net)) if self.names is not None else None
        if named:
            return named
        if clock_candidates(net)[-1] in self.selectors:
            return self._selected_clock(net)
        return clock_candidates(net)[-1]

    def _selected_clock(self, net):
        """A DCSC output is clk_core at 80 MHz and clk_gear at 240 MHz"""
        constraint = self.fmax.get(net, (None, self.constrained.get(net)))[1]
        for name, frequency in (("clk_core", 80.0), ("clk_gear", 240.0)):
            if constraint is not None and abs(constraint - frequency) < 0.05:
                return name
        return clock_candidates(net)[-1]

    def _selectors(self, path):
        """Names of the nets that a DCSC drives, from the routed netlist when the folder has it"""
        if not path.exists():
            return set()
        try:
            data = json.loads(path.read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise ReportError(f"cannot read {path}: {error}") from None
        names = set()
        for module in data.get("modules", {}).values():
            bits = {bit for cell in module.get("cells", {}).values() if cell.get("type") == "DCSC"
                    for bit in cell.get("connections", {}).get("DCSOUT", []) if isinstance(bit, int)}
            for name, net in module.get("netnames", {}).items():
                if bits & set(net.get("bits", [])):
                    names.add(name)
        return names

    def _check(self, file_name):
        """Result of one check output in the run folder"""
        path = self.folder / file_name
        if not path.exists():
            return {"state": "missing", "lines": []}
        lines = path.read_text().splitlines()
        results = [match.group(1) for line in lines for match in [CHECK_RESULT.match(line)] if match]
        if not results:
            return {"state": "unreadable", "lines": lines}
        newest = max((self.folder / name).stat().st_mtime for name in ("report.json", "routed.json", "routed.sdf")
                     if (self.folder / name).exists())
        if path.stat().st_mtime < newest:
            return {"state": "stale", "lines": lines}
        return {"state": results[-1], "lines": lines}

    def _report(self, path):
        try:
            data = json.loads(path.read_text())
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}") from None
        except json.JSONDecodeError as error:
            raise ReportError(f"{path} is not valid JSON ({error.msg})") from None
        for section in ("fmax", "utilization"):
            if section not in data:
                raise ReportError(f"{path} has no {section} section")
        self.fmax = {}
        for net, entry in data["fmax"].items():
            try:
                self.fmax[net] = (float(entry["achieved"]), float(entry["constraint"]))
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}: fmax entry of {net} does not parse") from None
        self.utilization = {}
        for resource, entry in data["utilization"].items():
            try:
                self.utilization[resource] = (int(entry["used"]), int(entry["available"]))
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}: utilization entry of {resource} does not parse") from None
        return data

    def _log(self, path):
        try:
            text = path.read_text()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}") from None
        lines = text.splitlines()
        if not any("Program finished normally" in line for line in lines):
            raise ReportError(f"{path}: nextpnr did not finish normally")

        # logic utilisation before packing
        self.logic = {}
        for line in lines:
            match = LOGIC_UTIL.search(line)
            if match:
                self.logic[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        for key in ("logic LUTs", "carry LUTs", "Total DFFs"):
            if key not in self.logic:
                raise ReportError(f"{path}: no '{key}' line in the logic utilisation section")

        # clock constraints
        self.constrained = {}
        for line in lines:
            match = CONSTRAINT_LINE.search(line)
            if match:
                net = match.group(1) or match.group(3)
                self.constrained[net] = float(match.group(2))
        self.no_paths = {match.group(1) for line in lines for match in [NO_PATHS.search(line)] if match}

        # timing sections after routing
        routed = [index for index, line in enumerate(lines) if "Routing complete" in line]
        if not routed:
            raise ReportError(f"{path}: no 'Routing complete' line, so the run was not routed")
        after = routed[-1]
        if self.fmax and not any(FMAX_LINE.search(line) for line in lines[after:]):
            raise ReportError(f"{path}: no 'Max frequency for clock' lines after routing")

        # Keep nextpnr's own verdict, since report.json rounds a clock just short of its target up to it
        self.log_failed = {match.group(1) for line in lines[after:] for match in [FMAX_LINE.search(line)]
                           if match and match.group(3) == "FAIL"}
        headers = [index for index, line in enumerate(lines) if index > after and PATH_HEADER.search(line)]
        if self.fmax and not headers:
            raise ReportError(f"{path}: no critical path sections after routing")
        self.paths = [self._path(lines, index, path) for index in headers]

        self.hold = [line.strip() for line in lines
                     if re.search(r"\bhold\b", line, re.IGNORECASE) and line.startswith(("Info", "Warning", "ERROR"))]
        return text

    def _path(self, lines, index, path):
        match = PATH_HEADER.search(lines[index])
        if match.group(1):
            launch = capture = match.group(1)
        else:
            launch = match.group(4).split(" ", 1)[-1]
            capture = match.group(5).split(" ", 1)[-1]
        source = sink = None
        for line in lines[index + 1:]:
            found = PATH_STEP.search(line)
            if found:
                if source is None:
                    source = found.group(5)
                if found.group(4) in ("Source", "Setup"):
                    sink = found.group(5)
                continue
            found = PATH_SINK.search(line)
            if found:
                sink = found.group(1)
                continue
            found = PATH_TOTAL.search(line)
            if found:
                logic = float(found.group(1))
                routing = float(found.group(2))
                return {"launch": launch, "capture": capture, "source": source, "sink": sink,
                        "logic": logic, "routing": routing, "total": logic + routing}
        raise ReportError(f"{path}: critical path section at line {index + 1} has no total line")


def resource_used(run, resource):
    if resource == "LUT4":
        return run.logic["logic LUTs"][0], run.logic["logic LUTs"][1]
    if resource == "CCU2C":
        used, available = run.logic["carry LUTs"]
        return used // 2, available // 2
    if resource not in run.utilization:
        raise ReportError(f"{run.folder}/report.json has no utilization entry for {resource}")
    return run.utilization[resource]


def clock_status(run, clock, target):
    """Fmax, constraint and verdict of one project clock in one run"""
    found = [(net, value) for net, value in run.fmax.items() if run.project_name(net) == clock]
    if len(found) > 1:
        raise ReportError(f"{run.folder}: clocks {[net for net, _ in found]} all map to {clock}")
    if found:
        net, (achieved, constraint) = found[0]
        if abs(constraint - target) > 0.05:
            return achieved, constraint, "not met", f"constraint {constraint:.2f} MHz is not the target"
        if net in getattr(run, "log_failed", set()):
            return achieved, constraint, "not met", "nextpnr reports FAIL after routing"
        return achieved, constraint, ("met" if achieved >= target else "not met"), ""
    constrained = [(net, value) for net, value in run.constrained.items() if run.project_name(net) == clock]
    if constrained:
        constraint = constrained[0][1]
        if abs(constraint - target) > 0.05:
            return None, constraint, "not met", f"constraint {constraint:.2f} MHz is not the target"
        return None, constraint, "not timed", "no register-to-register path in this clock"
    return None, None, "absent", "not constrained or timed in the run"


def markdown(runs, targets):
    out = ["# Place and route summary", "",
           f"Generated by scripts/pnr_report.py from {', '.join(str(run.folder) for run in runs)}.", ""]

    # utilization
    out += ["## Utilization", "",
            "| Resource | Available | " + " | ".join(run.label for run in runs) + " |",
            "|---|---:|" + "---:|" * len(runs)]
    for resource in RESOURCES:
        cells = [resource_used(run, resource) for run in runs]
        available = cells[0][1]
        out.append(f"| {resource} | {available} | " + " | ".join(
            f"{used} ({100.0 * used / available:.0f}%)" if available else str(used) for used, _ in cells) + " |")

    # clocks
    out += ["", "## Clocks", "",
            "| Clock | Target MHz | " + " | ".join(f"{run.label} Fmax" for run in runs) + " |",
            "|---|---:|" + "---:|" * len(runs)]
    verdicts = {}
    for clock, target in targets.items():
        row = []
        for run in runs:
            achieved, _constraint, verdict, note = clock_status(run, clock, target)
            verdicts.setdefault(clock, []).append((run.label, verdict, note))
            shown = "-" if achieved is None else f"{achieved:.1f}"
            row.append(f"{shown} {verdict}")
        out.append(f"| {clock} | {target:.1f} | " + " | ".join(row) + " |")
    out.append("")
    for clock, results in verdicts.items():
        if all(verdict == "met" for _, verdict, _ in results):
            out.append(f"* {clock}: met on every run")
            continue
        parts = []
        for state in ("met", "not met", "not timed", "absent"):
            labels = [f"{label}{' (' + note + ')' if note else ''}" for label, verdict, note in results
                      if verdict == state]
            if labels:
                parts.append(f"{state} on {', '.join(labels)}")
        out.append(f"* {clock}: " + "; ".join(parts))

    # checks written by flow/checks.sh
    out += ["", "## Checks", "",
            "| Check | " + " | ".join(run.label for run in runs) + " |",
            "|---|" + "---|" * len(runs)]
    for name, file_name, script in CHECK_OUTPUTS:
        cells = []
        for run in runs:
            state = run.checks[name]["state"]
            problem = run.checks[name].get("problem") or "no result line"
            cells.append({"pass": "pass", "FAIL": "FAIL", "missing": f"missing ({file_name})",
                          "unreadable": f"{problem} in {file_name}",
                          "stale": f"stale ({file_name} older than the run)"}[state])
        out.append(f"| {script} | " + " | ".join(cells) + " |")
    out += ["", "## Hold", "",
            "Worst hold slack of every clock after the clock skew is taken off, from the hold.txt of each run.", ""]
    for run in runs:
        check = run.checks["hold"]
        if check["state"] == "missing":
            out += [f"* {run.label}: hold.txt is missing, so hold is not checked", ""]
            continue
        if check["problem"]:
            out += [f"* {run.label}: {check['problem']} in hold.txt, so hold is not decided", ""]
            continue
        out += [f"### {run.label}: {check['state']}", "",
                "| Clock | Slack ns | Skew ns | From | To |",
                "|---|---:|---:|---|---|"]
        for row in check["rows"]:
            out.append(f"| {row['clock']} | {row['slack']:.3f} | {row['skew']:.3f} | "
                       f"`{row['launch']}` {row['launch_bel']} | `{row['capture']}` {row['capture_bel']} |")
        out.append("")
    for run in runs:
        faults = [line.strip() for line in run.checks["hold"]["lines"] +
                  run.checks["globals"]["lines"] if line.startswith(("  clock net", "  hold violated", "* "))]
        for fault in faults[:8]:
            out.append(f"  * {run.label}: {fault.lstrip('* ').strip()}")

    # worst setup path of each clock
    out += ["", "## Worst setup paths", ""]
    for run in runs:
        out += [f"### {run.label}", "",
                "| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |",
                "|---|---|---|---:|---:|---:|---:|---:|"]
        worst = {}
        for path in run.paths:
            clock = run.project_name(path["capture"])
            if run.project_name(path["launch"]) != clock:
                continue
            if clock not in worst or path["total"] > worst[clock]["total"]:
                worst[clock] = path
        for clock in targets:
            path = worst.get(clock)
            if path is None:
                out.append(f"| {clock} | - | - | - | {1000.0 / targets[clock]:.2f} | - | - | - |")
                continue
            period = 1000.0 / targets[clock]
            out.append(f"| {clock} | `{path['source']}` | `{path['sink']}` | {path['total']:.2f} | "
                       f"{period:.2f} | {period - path['total']:.2f} | {path['logic']:.2f} | "
                       f"{path['routing']:.2f} |")
        out.append("")
    return "\n".join(out).rstrip() + "\n", verdicts


def stopped_reason(folder):
    """Why flow/pnr.sh stopped a run at its time limit, or None for a run that was not stopped"""
    marker = Path(folder) / STOPPED
    if not marker.exists():
        return None
    return marker.read_text().strip() or "stopped at the time limit"


def run_identity(folder):
    """Variant and seed of a run folder named <variant>/seed<N>"""
    path = Path(folder)
    match = SEED_FOLDER.match(path.name)
    if not match or not path.parent.name:
        raise ReportError(f"{folder} is not a <variant>/seed<N> folder, so the sign-off cannot place it")
    return path.parent.name, int(match.group(1))


def sign_off(results, committed_seed):
    """Faults against the sign-off rule, from (variant, seed, clocks met, checks failed) of each run"""
    faults = []
    variants = sorted({variant for variant, _seed, _met, _failed in results})
    for variant in variants:
        runs = {seed: (met, failed) for name, seed, met, failed in results if name == variant}
        for seed, (_met, failed) in sorted(runs.items()):
            for check in failed:
                faults.append(f"variant {variant} seed {seed}: {check} did not pass")
        if committed_seed not in runs:
            faults.append(f"variant {variant}: the committed seed {committed_seed} was not run")
        elif not runs[committed_seed][0]:
            faults.append(f"variant {variant}: a clock is not met on the committed seed {committed_seed}")
        others = [seed for seed, (met, _failed) in runs.items() if seed != committed_seed and met]
        if not others:
            faults.append(f"variant {variant}: no seed other than {committed_seed} meets every clock")
    return faults


def parse_targets(items):
    if not items:
        return dict(PROJECT_TARGETS)
    targets = {}
    for item in items:
        name, _, value = item.partition("=")
        try:
            targets[name] = float(value)
        except ValueError:
            raise ReportError(f"target '{item}' is not NAME=MHZ") from None
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run folders holding report.json and nextpnr.log")
    parser.add_argument("--crossings", default="constraints/crossings.txt",
                        help="crossing list whose clock lines name the nextpnr clock nets")
    parser.add_argument("--target", action="append", help="clock target NAME=MHZ (default: the project clocks)")
    parser.add_argument("--out", help="markdown file to write")
    parser.add_argument("--require-met", action="store_true",
                        help="exit 1 when a clock misses its target, is absent or not timed, or a check did not pass")
    parser.add_argument("--sign-off", type=int, metavar="SEED",
                        help="exit 1 unless, for each variant, every clock is met on the committed SEED and on "
                             "at least one other seed, and every check passes on every run")
    args = parser.parse_args()
    try:
        clock_list = None
        if args.crossings:
            clock_list = CrossingList(args.crossings)
            if not clock_list.rules:
                raise ReportError(f"{args.crossings} has no clock lines to name the clocks by")
        targets = parse_targets(args.target)
        runs = []
        stopped = []
        for folder in args.runs:
            # A run that flow/pnr.sh stopped at its time limit is a failed seed with no results
            reason = stopped_reason(folder)
            if reason is not None:
                step(f"{folder} was stopped at the time limit")
                stopped.append((folder, reason))
                continue
            step(f"reading {folder}")
            runs.append(Run(folder, clock_list))
        if not runs:
            raise ReportError("no run finished, so there is nothing to report")
        text, verdicts = markdown(runs, targets)
        if stopped:
            text += "\n## Runs not finished\n\n" + "".join(f"* {folder}: {reason}\n" for folder, reason in stopped)
    except (ReportError, InputError) as error:
        print(f"pnr_report: FAIL: {error}", file=sys.stderr)
        return 2
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        step(f"wrote {args.out}")
    else:
        sys.stdout.write(text)
    missed = [clock for clock, results in verdicts.items() if any(verdict != "met" for _, verdict, _ in results)]
    if stopped:
        step(f"not finished: {', '.join(str(folder) for folder, _reason in stopped)}")
    failed = [f"{name} on {run.label} ({run.checks[name]['state']})" for run in runs
              for name, _file, _script in CHECK_OUTPUTS if run.checks[name]["state"] != "pass"]
    if missed:
        step(f"not met, not timed or absent: {', '.join(missed)}")
    if failed:
        step(f"checks not passed: {', '.join(failed)}")
    if (missed or failed or stopped) and args.require_met:
        return 1
    if args.sign_off is not None:
        try:
            results = []
            for run in runs:
                variant, seed = run_identity(run.folder)
                met = all(verdict == "met" for results_of_clock in verdicts.values()
                          for label, verdict, _note in results_of_clock if label == run.label)
                failed = [name for name, _file, _script in CHECK_OUTPUTS if run.checks[name]["state"] != "pass"]
                results.append((variant, seed, met, failed))
            for folder, _reason in stopped:
                variant, seed = run_identity(folder)
                results.append((variant, seed, False, ["placement and routing within the time limit"]))
        except ReportError as error:
            print(f"pnr_report: FAIL: {error}", file=sys.stderr)
            return 2
        faults = sign_off(results, args.sign_off)
        for fault in faults:
            step(f"sign-off: {fault}")
        failing = {fault.split()[1].rstrip(":") for fault in faults}
        verdict = [f"{'FAIL' if variant in failing else 'met'} for variant {variant}"
                   for variant in sorted({variant for variant, _s, _m, _f in results})]
        step(f"sign-off: {', '.join(verdict)}, committed seed {args.sign_off}")
        return 1 if faults else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
