#!/usr/bin/env python3
# ===========================================================================
# run_latency.py : candidate latency run with model cross-checks
# ===========================================================================

import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import ctcdec_model as cm  # noqa: E402
import posteriors as ps  # noqa: E402
from lexicon import Lexicon  # noqa: E402

TABLES = os.path.join(ROOT, "tests", "cases", "tables")


# ---------------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------------

def stream(name, lexicon, seed):
    rng = random.Random(seed)
    if name == "channels":
        utterances = [ps.utterance(lexicon, channel, ps.random_text(lexicon, rng, 3),
                                   seed=seed + channel)
                      for channel in rng.sample(range(32), 6)]
        return ps.interleave(utterances, seed)
    if name == "same_channel":
        frames = []
        for n in range(3):
            frames += ps.utterance(lexicon, 5, ps.random_text(lexicon, rng, 2), seed=seed + n)
        return frames
    if name == "hard":
        style = ps.Style(competitor=(2, 8), blank=(10, 30), space=(12, 30), other=(20, 50),
                         near_miss=0.9)
        utterances = [ps.utterance(lexicon, channel, ps.random_text(lexicon, rng, 4),
                                   seed=seed + channel, style=style)
                      for channel in rng.sample(range(32), 4)]
        return ps.interleave(utterances, seed)
    if name == "flat":
        # near-uniform posteriors keep all 16 prefixes live
        frames = []
        for index in range(40):
            costs = [rng.randint(10, 22) for _ in range(cm.SYMBOLS)]
            frames.append(bytes([ps.header(9, index == 0, index == 39)] + costs))
        return frames
    if name == "closed":
        # frames without a start of utterance are dropped before any fetch
        frames = ps.utterance(lexicon, 7, ps.random_text(lexicon, rng, 2), seed=seed)
        return [bytes([7]) + frame[1:] for frame in frames[:-1]]
    raise ValueError(name)


# ---------------------------------------------------------------------------
# Expected candidates
# ---------------------------------------------------------------------------

def offered(model, threshold):
    """Candidates that reach the sorter with a key, by kind."""
    counts = {"stay": 0, "letter": 0, "word": 0}
    root_start = model.registers[cm.ROOT_START]
    for entry in model.trace_log:
        for candidate in entry["candidates"]:
            if candidate["key"] >= cm.KEY_LIMIT or candidate["key"] > threshold:
                continue
            if entry["eou"] and candidate["start"] != root_start:
                continue
            counts[candidate["kind"]] += 1
    return counts


def figure(pattern, text):
    match = re.search(pattern, text, re.MULTILINE)
    return match.groups() if match else None


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="candidate latency from trie fetch to sorter")
    parser.add_argument("name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim", required=True, help="verilated testbench binary")
    parser.add_argument("--work", default=".")
    parser.add_argument("--limit", type=int, default=10, help="latency limit in clk cycles")
    parser.add_argument("--plusargs", default="", help="extra plusargs for the testbench only")
    args = parser.parse_args(argv)

    label = f"{args.name} seed {args.seed}"
    lexicon = Lexicon()
    frames = stream(args.name, lexicon, args.seed)
    os.makedirs(args.work, exist_ok=True)
    frames_file = os.path.join(args.work, f"{args.name}_{args.seed}.frames")
    out_file = os.path.join(args.work, f"{args.name}_{args.seed}.records")
    log_file = os.path.join(args.work, f"{args.name}_{args.seed}.log")
    with open(frames_file, "w") as handle:
        for frame in frames:
            handle.write(" ".join(f"{value:02x}" for value in frame) + " 00 00\n")
    if os.path.exists(out_file):
        os.remove(out_file)

    model = cm.Model(cm.Tables.load(TABLES), trace=True)
    expected = []
    for frame in frames:
        record = model.frame(frame)
        if record is not None:
            expected.append(record.hex())
    counts = offered(model, model.registers[cm.PRUNE_THRESHOLD])

    command = [args.sim, f"+frames={frames_file}", f"+tables={TABLES}", f"+out={out_file}",
               f"+count={len(frames)}", f"+limit={args.limit}"] + args.plusargs.split()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {label}: testbench did not run: {error}")
        return 1
    output = result.stdout + result.stderr
    with open(log_file, "w") as handle:
        handle.write(output)

    failures = []
    if result.returncode != 0:
        failures.append(f"simulator exit {result.returncode}")
    verdict = figure(r"^candidate_latency: (PASS|FAIL)(.*)$", output)
    measured = figure(r"^candidates_measured: (\d+) \(children (\d+), word ends (\d+), stays (\d+)\)",
                      output)
    lowest = figure(r"^candidate_latency_min: (\d+)", output)
    highest = figure(r"^candidate_latency_max: (\d+)", output)
    for line in output.splitlines():
        if line.startswith("candidate_latency") or line.startswith("candidates_measured") \
                or line.startswith("latency_histogram") or line.startswith("request_to_insertion") \
                or line.startswith("fetches_without") or line.startswith("ERROR"):
            print(f"  {line}")

    # latency figures
    if verdict is None or verdict[0] != "PASS":
        failures.append("no PASS verdict from the testbench")
    if measured is None:
        failures.append("candidate count missing")
    elif int(measured[0]) == 0:
        failures.append("no candidate measured")
    if highest is None or lowest is None:
        failures.append("latency figures missing")
    elif int(highest[0]) > args.limit:
        failures.append(f"max latency {highest[0]} over the limit of {args.limit}")

    # every candidate that the model ranks is measured
    if measured is not None:
        children, word_ends, stays = int(measured[1]), int(measured[2]), int(measured[3])
        got = {"stay": stays, "letter": children - word_ends, "word": word_ends}
        if got != counts:
            failures.append(f"candidates measured {got}, model offers {counts}")

    # records equal to the model's, so the run decoded what the model did
    got_records = []
    if os.path.exists(out_file):
        with open(out_file) as handle:
            got_records = [line.strip() for line in handle if line.strip()]
    else:
        failures.append("record file missing")
    if got_records != expected:
        wrong = sum(1 for want, have in zip(expected, got_records) if want != have)
        failures.append(f"records: {len(got_records)} received, {len(expected)} expected, "
                        f"{wrong} differ")

    if failures:
        for reason in failures:
            print(f"  {reason}")
        print(f"FAIL {label}")
        return 1
    print(f"PASS {label}: {len(frames)} frames, {len(expected)} records, "
          f"{measured[0]} candidates, latency {lowest[0]} to {highest[0]} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
