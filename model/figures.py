# Model figures at the rated rate

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor, as_completed

import numpy as np

from model import array, calib, chain, events, fe, lanes, linearity, tdc, window
from model.events import CHANNELS_PER_BOARD, N_BOARDS, EventParams

RUNS = (
    # name, variant, event mode, single-strip clusters
    ("A, crossing-correlated", "A", "normal", False),
    ("A, boundary stress", "A", "boundary", False),
    ("B, crossing-correlated", "B", "normal", False),
    ("B, boundary stress", "B", "boundary", False),
    ("A, every hit its own cluster", "A", "normal", True),
    ("B, every pair its own cluster", "B", "normal", True),
)

CAUSES = (("full", "full frame"), ("late", "deadline, at the port"),
          ("dropped", "deadline, dropped in the queue"),
          ("expired", "deadline, skipped at extraction"), ("queue", "record queue"),
          ("overrun", "extraction overrun"))


def git_state(folder):
    """Commit and dirty flag of the work tree that holds folder."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=folder, capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no commit (git rev-parse HEAD failed)", None
    status = subprocess.run(["git", "status", "--porcelain"], cwd=folder, capture_output=True,
                            text=True).stdout
    return commit, bool(status.strip())


def build_tables(seed, hits_log2):
    """FE bins, the linearity report and tables from a full calibration."""
    bins_seed, pulse_seed = np.random.SeedSequence([seed, 7]).spawn(2)
    chains = tdc.make_chain(np.random.default_rng(bins_seed), N_BOARDS * CHANNELS_PER_BOARD)
    widths = tdc.widths_at(chains, 25.0)
    pulses = fe.test_pulses(np.random.default_rng(pulse_seed), 1 << hits_log2, sort=False)
    words = fe.encode_hits(pulses, widths.reshape(N_BOARDS, CHANNELS_PER_BOARD, -1))
    hist = fe.board_histograms(pulses, words).reshape(N_BOARDS * CHANNELS_PER_BOARD, -1)
    report = linearity.report(widths, hist, hits_log2)
    entries, empty = calib.build_entries(hist, hits_log2)
    return widths, report, entries, empty


def run_one(name, variant, mode, single, seed, crossings, widths, entries, empty, bins=None,
            release="1.1", latency=None):
    """One chain run on generated events, reduced to its figures."""
    start = time.monotonic()
    params = EventParams(size_probability=(1.0,)) if single else EventParams()
    hits, clusters = events.generate_events(seed, crossings, variant, mode, first_crossing=1,
                                            params=params)
    hits = hits[hits["crossing"] >= 1]
    words = fe.encode_hits(hits, widths.reshape(N_BOARDS, CHANNELS_PER_BOARD, -1))
    items = lanes.send(hits, words, [0], limit=lanes.FE_LIMIT)
    queue = lane_queue(hits, words)

    # Run the board with the calibrated tables
    model = chain.Chain(variant, bins_held=bins or array.BINS_DEFAULT, strict=False,
                        release=release, latency=latency)
    for board, unit in enumerate(model.cal):
        rows = slice(CHANNELS_PER_BOARD * board, CHANNELS_PER_BOARD * (board + 1))
        unit.load_tables(entries[rows], empty[rows])
    if single:
        model.array.link_window = 0
    model.packet.keep_produced = True
    model.add_items(items)
    model.at(0, "resync")
    model.run(crossings + 200)
    model.packet.commit(model.step)

    # Trace every record back to the clusters of its hits
    record_crossing, record_tags = [], []
    lost = {cause: 0 for cause, _ in CAUSES}
    produced = 0
    for fate, _, crossing, payload in model.packet.produced:
        produced += 1
        if fate in lost:
            lost[fate] += 1
        if fate in ("overrun", "expired"):
            continue
        record_crossing.append(crossing)
        record_tags.append(payload)
    lengths = np.fromiter((len(tags) for tags in record_tags), np.int64, len(record_tags))
    tag = np.fromiter((t for tags in record_tags for t in tags), np.int64, int(lengths.sum()))
    crossing_of_tag = np.repeat(np.asarray(record_crossing, np.int64), lengths)
    record_of_tag = np.repeat(np.arange(len(record_tags)), lengths)
    cluster = hits["cluster_id"][tag]
    physics = cluster >= 0
    cluster, crossing_of_tag, record_of_tag = (cluster[physics], crossing_of_tag[physics],
                                               record_of_tag[physics])
    truth = clusters["crossing"]
    n_clusters = clusters.size
    reached = np.bincount(cluster, minlength=n_clusters)
    wrong = np.bincount(cluster, weights=crossing_of_tag != truth[cluster], minlength=n_clusters)
    correct = (reached > 0) & (wrong == 0)

    # Count clusters that gave more than one record
    pairs = np.unique(cluster * (1 << 32) + record_of_tag)
    records_per_cluster = np.bincount(pairs >> 32, minlength=n_clusters)

    is_hit = items["kind"] == lanes.HIT
    delay = items["recv"][is_hit] - items["crossing"][is_hit]
    return {
        "name": name, "variant": variant, "mode": mode, "single": single, "seed": seed,
        "crossings": crossings, "hits": int(hits.size), "clusters": n_clusters,
        "correct": int(correct.sum()), "no_record": int((reached == 0).sum()),
        "fragmented": int((records_per_cluster > 1).sum()),
        "produced": produced, "lost": lost,
        "records_written": model.packet.written,
        "splits": model.packet.splits, "splits3": model.packet.splits3,
        "worst_fill": model.packet.worst_fill, "bins": model.bins_held, "release": release,
        "fe_over_limit": int(lanes.over_limit(items).sum()),
        "fe_discarded": int(hits.size - is_hit.sum()),
        "queue": queue,
        "delay_max": int(delay.max()), "delay_p9999": float(np.quantile(delay, 0.9999)),
        "wb_late": sum(builder.late for builder in model.wb),
        "wb_overflow": sum(builder.overflow for builder in model.wb),
        "duplicate": model.array.duplicate, "unpaired": model.array.unpaired,
        "seconds": time.monotonic() - start,
    }


def lane_queue(hits, words):
    """Delays of the same words sent without the discard, and the worst one taken apart."""
    items = lanes.send(hits, words, [0])
    is_hit = np.flatnonzero(items["kind"] == lanes.HIT)
    delay = items["recv"][is_hit] - items["crossing"][is_hit]
    worst = is_hit[np.argmax(delay)]
    lane = items["lane"][worst]
    ready = items["ready"][worst]

    # Count the items of its lane still on the wire or waiting when it became ready
    same = (items["lane"] == lane) & (items["sequence"] < items["sequence"][worst])
    ahead = int((same & (items["end"] > ready * lanes.SIXTHS)).sum())
    return {
        "over_limit": int(lanes.over_limit(items).sum()),
        "delay_max": int(delay.max()),
        "worst_lane": int(lane),
        "worst_ahead": ahead,
        "worst_wait": items["start"][worst] / lanes.SIXTHS - ready,
    }


def fraction(numerator, denominator):
    return numerator / denominator if denominator else float("nan")


def report_lines(args, commit, dirty, summary_md, results, elapsed):
    dirty_text = {None: "", True: ", with uncommitted changes in the work tree",
                  False: ", clean work tree"}[dirty]
    lines = [
        "# Model figures at the rated rate",
        "",
        f"Generated by `python3 -m model.figures --out {args.out} --seed {args.seed}"
        f" --crossings {args.crossings} --hits-log2 {args.hits_log2} --bins {args.bins}"
        f" --release {args.release}` on commit {commit}"
        f"{dirty_text}, seed {args.seed}, in {elapsed:.0f} s.",
        "",
        "Each run generates events at 500 kHz a channel with strip times spread uniformly over"
        " a third of a crossing, encodes them with carry-chain bins at 25 C, sends them on the"
        f" lanes with an FE latency of {lanes.FE_LATENCY} crossings, discards every word that"
        f" its lane could not deliver within the FE figure of {lanes.FE_LIMIT} crossings, and"
        " runs the whole chain"
        f" with tables built from 2^{args.hits_log2} test pulses a channel. The boundary stress"
        " mode draws the cluster time uniformly over the crossing instead of around its centre."
        " The single-cluster runs have one strip a cluster and LINK_WINDOW 0, so that every"
        " hit (every pair in variant B) makes its own record.",
        "",
        "A cluster counts as right when at least one record holds its hits and every record"
        " that holds one of them carries its true crossing.",
        "",
        "## Crossing assignment",
        "",
        "| Run | Clusters | Right crossing | No record | More than one record | Splits |"
        " Split into three |",
        "|---|---|---|---|---|---|---|",
    ]
    for result in results:
        if result["single"]:
            continue
        lines.append(f"| {result['name']} | {result['clusters']} |"
                     f" {fraction(result['correct'], result['clusters']):.4%} |"
                     f" {fraction(result['no_record'], result['clusters']):.2e} |"
                     f" {fraction(result['fragmented'], result['clusters']):.2e} |"
                     f" {result['splits']} | {result['splits3']} |")
    normal = [result for result in results if result["mode"] == "normal" and not result["single"]]
    worst = min(fraction(result["correct"], result["clusters"]) for result in normal)
    verdict = "meets" if worst >= 0.99 else "misses"
    lines += [
        "",
        f"The worst crossing-correlated run assigns {worst:.2%} of its clusters to the right"
        f" crossing, so the model {verdict} the 99 % requirement. A cluster is left without a"
        " record when every one of its hits is dropped, for example as the second hit of a"
        " strip in one bin (ARRAY_DUPLICATE) or in a full bin, and in variant B also when one"
        " end of a strip is missing. The boundary stress runs put the cluster"
        " time anywhere in the crossing, so a cluster whose median strip falls on the other"
        " side of a boundary from its true time goes to the neighbouring crossing.",
    ]
    lines += [
        "",
        "## Lost records",
        "",
        "The fraction is of all records that the splitters produced plus the clusters lost to"
        " an extraction overrun, with the count in parentheses. The bar is 1e-4. A Poisson"
        " number of records a crossing with a mean of 1.6 loses 3.4e-5 to full frames.",
        "",
        "| Run | Records a crossing | Lost | " + " | ".join(label for _, label in CAUSES)
        + " | Worst record queue fill |",
        "|---|---|---|" + "---|" * len(CAUSES) + "---|",
    ]
    for result in results:
        if result["mode"] != "normal":
            continue
        total = result["produced"]
        lost = sum(result["lost"].values())
        lines.append(f"| {result['name']} | {result['produced'] / result['crossings']:.3f} |"
                     f" {fraction(lost, total):.2e} ({lost}) | "
                     + " | ".join(f"{fraction(result['lost'][cause], total):.2e}"
                                  f" ({result['lost'][cause]})" for cause, _ in CAUSES)
                     + f" | {result['worst_fill']} |")
    lines += [
        "",
        "## Late hits and late records",
        "",
        f"A word is over the FE figure when its last character arrives more than"
        f" {lanes.FE_LIMIT} crossings after its hit. WB_LATE counts hits that reached their"
        f" window builder {window.DELAY_DEFAULT} or more crossings after their crossing with"
        f" the {chain.RX_LATENCY}-crossing receive path.",
        "",
        "| Run | Hits | Words over the FE figure | Longest, crossings | 99.99 %, crossings |"
        " WB_LATE | LATE_RECORDS | WB_OVERFLOW | ARRAY_DUPLICATE | UNPAIRED |",
        "|---|---|---|---|---|---|---|---|---|---|",
    ]
    for result in results:
        lines.append(f"| {result['name']} | {result['hits']} | {result['fe_over_limit']} |"
                     f" {result['delay_max']} | {result['delay_p9999']:.1f} |"
                     f" {result['wb_late']} | {result['lost']['late']} |"
                     f" {result['wb_overflow']} | {result['duplicate']} | {result['unpaired']} |")
    late = sum(result["wb_late"] for result in results)
    discarded = sum(result["fe_discarded"] for result in results)
    words = sum(result["hits"] for result in results)
    lines += [
        "",
        f"WB_LATE is {late} over all runs."
        + (" Every word that the FE sends therefore reaches its bin in time." if late == 0 else
           " Some words that the FE sends still miss their bin."),
        "",
        "## FE lane queue",
        "",
        f"A lane needs {lanes.WORD / lanes.SIXTHS:.2f} crossings for a word and is a third"
        " loaded at the rated rate, so a burst of hits on the eight channels of one lane can"
        " queue a word beyond the FE figure without any excess in the rate. The FE discards"
        f" such a word, and the runs above discarded {discarded} of {words} words"
        f" ({fraction(discarded, words):.1e}). The table sends the same words again without"
        " the discard and takes the slowest apart. Its delay is the FE latency, the wait behind"
        " the words still on its lane when it became ready, and its own word.",
        "",
        "| Run | Discarded by the FE | Over the figure without the discard | Longest without"
        " the discard, crossings | Lane of the slowest | Words ahead of it | Its wait, crossings |",
        "|---|---|---|---|---|---|---|",
    ]
    for result in results:
        queue = result["queue"]
        lines.append(f"| {result['name']} | {result['fe_discarded']} | {queue['over_limit']} |"
                     f" {queue['delay_max']} | {queue['worst_lane']} | {queue['worst_ahead']} |"
                     f" {queue['worst_wait']:.2f} |")
    lines += [
        "",
        "## FE linearity",
        "",
        f"From the FE report of the same bins, 128 channels with 2^{args.hits_log2} test"
        " pulses each.",
        "",
        summary_md,
        "",
        "## Not covered",
        "",
        f"These runs use S = {args.bins}, bins at one temperature and a fixed receive path of"
        f" {chain.RX_LATENCY} crossings, so the late-hit figures rest on the assumed FE latency"
        " and receive path. The overflow and duplicate choices follow the model's arrival"
        " order across lanes.",
        "",
        "## Run times",
        "",
        "| Run | Crossings | Seed | Seconds |",
        "|---|---|---|---|",
    ]
    for result in results:
        lines.append(f"| {result['name']} | {result['crossings']} | {result['seed']} |"
                     f" {result['seconds']:.0f} |")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.figures",
                                     description="chain figures at the rated rate")
    parser.add_argument("--out", required=True, help="folder for figures.md")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--crossings", type=int, default=1_000_000)
    parser.add_argument("--hits-log2", type=int, default=17)
    parser.add_argument("--jobs", type=int, default=len(RUNS))
    parser.add_argument("--bins", type=int, default=array.BINS_DEFAULT, help="S, bins a strip")
    parser.add_argument("--release", choices=("1.0", "1.1"), default="1.1",
                        help="core rules: 1.1 drops late records in the record queue")
    args = parser.parse_args(argv)
    start = time.monotonic()

    def progress(text):
        print(f"[{time.monotonic() - start:6.1f} s] {text}", flush=True)

    commit, dirty = git_state(os.path.dirname(os.path.abspath(__file__)))
    progress(f"commit {commit}, dirty {dirty}")
    widths, report, entries, empty = build_tables(args.seed, args.hits_log2)
    progress("tables built from the test pulse histograms")

    # Run every configuration in its own process
    results = []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, name, variant, mode, single, args.seed + index,
                               args.crossings, widths, entries, empty, args.bins, args.release)
                   for index, (name, variant, mode, single) in enumerate(RUNS)]
        for future in as_completed(futures):
            result = future.result()
            results.append(result)
            progress(f"{result['name']}: {result['clusters']} clusters, right"
                     f" {fraction(result['correct'], result['clusters']):.4%}, lost"
                     f" {fraction(sum(result['lost'].values()), result['produced']):.2e}")
    order = [name for name, *_ in RUNS]
    results.sort(key=lambda result: order.index(result["name"]))

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "figures.md")
    lines = report_lines(args, commit, dirty, linearity.summary_markdown(report), results,
                         time.monotonic() - start)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"record written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
