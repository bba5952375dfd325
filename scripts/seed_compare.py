#!/usr/bin/env python3
"""Compare the clk_core figures of two sets of seeds

Each set is given as figures in MHz or as run folders whose nextpnr.log gives the clock. The script
prints each set's mean, standard deviation and count of runs at or above the target, and then two
one-sided tests of the claim that the first set is faster than the second: a permutation test of the
difference of the means, drawn from a fixed random sequence so that it repeats, and the rank statistic
U with its normal approximation. A folder's figure is the last one after routing, as
`scripts/pnr_report.py` reads it; a folder whose run was not routed or has no clk_core figure after routing,
or a figure that does not parse, stops the script with exit 2.
"""

import argparse
import math
import random
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pnr_report import FMAX_LINE, clock_candidates  # noqa: E402


class InputError(Exception):
    pass


def figure(item, clock):
    """One figure: a number, or the last figure of the clock in a run folder's nextpnr.log"""
    try:
        return float(item)
    except ValueError:
        pass
    log = Path(item) / "nextpnr.log"
    if not log.is_file():
        raise InputError(f"{item} is neither a figure nor a run folder with a nextpnr.log")
    lines = log.read_text(errors="replace").splitlines()
    routed = [index for index, line in enumerate(lines) if "Routing complete" in line]
    if not routed:
        raise InputError(f"{log} has no 'Routing complete' line, so the run was not routed")
    found = None
    for line in lines[routed[-1]:]:
        match = FMAX_LINE.search(line)
        if match and clock in clock_candidates(match.group(1)):
            found = float(match.group(2))
    if found is None:
        raise InputError(f"{log} gives no figure for {clock} after routing")
    return found


def permutation(first, second, draws, seed):
    """Share of random splits whose mean difference is at least the observed one"""
    observed = statistics.mean(first) - statistics.mean(second)
    pool = list(first) + list(second)
    count = len(first)
    rng = random.Random(seed)
    hits = 0
    for _ in range(draws):
        rng.shuffle(pool)
        if statistics.mean(pool[:count]) - statistics.mean(pool[count:]) >= observed - 1e-9:
            hits += 1
    return observed, hits / draws


def rank_test(first, second):
    """U of the first set (ties count half) and its one-sided normal p-value"""
    u = sum(1.0 if a > b else 0.5 if a == b else 0.0 for a in first for b in second)
    n1, n2 = len(first), len(second)
    mean = n1 * n2 / 2
    sd = math.sqrt(n1 * n2 * (n1 + n2 + 1) / 12)
    p = 0.5 * math.erfc((u - 0.5 - mean) / sd / math.sqrt(2))
    return u, n1 * n2, p


def main():
    parser = argparse.ArgumentParser(description="one-sided comparison of two sets of seeds")
    parser.add_argument("--first", nargs="+", required=True, help="figures or run folders of the first set")
    parser.add_argument("--second", nargs="+", required=True, help="figures or run folders of the second set")
    parser.add_argument("--names", nargs=2, default=("first", "second"), help="names of the two sets")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--target", type=float, default=80.0, help="target in MHz")
    parser.add_argument("--draws", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        sets = [[figure(item, args.clock) for item in items] for items in (args.first, args.second)]
    except InputError as error:
        print(f"seed_compare: {error}", file=sys.stderr)
        return 2
    for name, values in zip(args.names, sets):
        if len(values) < 2:
            print(f"seed_compare: the set {name} needs two figures or more", file=sys.stderr)
            return 2
        print(f"{name}: {len(values)} runs, mean {statistics.mean(values):.2f} MHz, standard deviation "
              f"{statistics.stdev(values):.2f} MHz, {sum(v >= args.target for v in values)} at {args.target:g} MHz or more")
        print(f"  {', '.join(f'{v:.1f}' for v in values)}")
    difference, share = permutation(sets[0], sets[1], args.draws, args.seed)
    u, pairs, p = rank_test(sets[0], sets[1])
    print(f"difference of the means: {difference:.2f} MHz")
    print(f"permutation test: {share * 100:.1f} % of {args.draws} random splits differ by as much or more")
    print(f"rank test: U = {u:g} of {pairs}, one-sided p {p:.3f} (normal approximation)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
