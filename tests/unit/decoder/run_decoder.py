#!/usr/bin/env python3
# ===========================================================================
# run_decoder.py : decoder unit runs compared with the reference model
# ===========================================================================

import argparse
import os
import random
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

def interleave(rng, utterances):
    """Frames of several utterances in a random interleaving, each in order."""
    queues = [list(frames) for frames in utterances]
    out = []
    while any(queues):
        live = [queue for queue in queues if queue]
        out.append(rng.choice(live).pop(0))
    return out


def stream(name, lexicon, seed):
    rng = random.Random(seed)
    if name == "single":
        return ps.utterance(lexicon, 3, ps.random_text(lexicon, rng, 3), seed=seed)
    if name == "same_channel":
        frames = []
        for n in range(3):
            frames += ps.utterance(lexicon, 5, ps.random_text(lexicon, rng, 2), seed=seed + n)
        return frames
    if name == "channels":
        utterances = [ps.utterance(lexicon, channel, ps.random_text(lexicon, rng, 3),
                                   seed=seed + channel)
                      for channel in rng.sample(range(32), 6)]
        return interleave(rng, utterances)
    if name == "hard":
        style = ps.Style(competitor=(2, 8), blank=(10, 30), space=(12, 30), other=(20, 50),
                         near_miss=0.9)
        utterances = [ps.utterance(lexicon, channel, ps.random_text(lexicon, rng, 4),
                                   seed=seed + channel, style=style)
                      for channel in rng.sample(range(32), 4)]
        return interleave(rng, utterances)
    if name == "long":
        utterances = []
        for channel in range(16):
            frames = []
            for turn in range(2):
                frames += ps.utterance(lexicon, channel, ps.random_text(lexicon, rng, 4),
                                       seed=seed + 100 * turn + channel)
            utterances.append(frames)
        return interleave(rng, utterances)
    if name == "flat":
        # near-uniform posteriors: many live prefixes, merges and forced releases
        frames = []
        channel = 9
        for index in range(60):
            costs = [rng.randint(10, 22) for _ in range(cm.SYMBOLS)]
            header = ps.header(channel, index == 0, index == 59)
            frames.append(bytes([header] + costs))
        return frames
    if name == "closed":
        frames = ps.utterance(lexicon, 7, ps.random_text(lexicon, rng, 1), seed=seed)
        return [bytes([7]) + frames[1][1:]] + frames + [bytes([7]) + frames[1][1:]]
    raise ValueError(name)


def reset_streams(lexicon, seed):
    """Traffic buffered before a reset, and traffic after it."""
    rng = random.Random(seed)
    channels = rng.sample(range(32), 5)
    before = interleave(rng, [ps.utterance(lexicon, channel, ps.random_text(lexicon, rng, 1),
                                           seed=seed + channel, eou=False)[:5]
                              for channel in channels])
    after = ps.utterance(lexicon, channels[0], ps.random_text(lexicon, rng, 2), seed=seed + 99)
    closed = bytes([channels[1]]) + after[1][1:]
    after = interleave(rng, [after, [closed]])

    # A start of utterance ends the traffic before the reset, so that a
    # reset that meets its end keeps a frame that opens its channel.
    channel = min(set(range(32)) - set(channels))
    text = ps.random_text(lexicon, random.Random(seed + 98), 1)
    before.append(ps.utterance(lexicon, channel, text, seed=seed + 98)[0])
    return before, after


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="decoder unit run against the model")
    parser.add_argument("name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim", required=True, help="verilated testbench binary")
    parser.add_argument("--work", default=".")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--scale", type=int, help="LM_SCALE for the model and the testbench")
    parser.add_argument("--penalty", type=int, help="WORD_PENALTY for both")
    parser.add_argument("--threshold", type=int, help="PRUNE_THRESHOLD for both")
    args = parser.parse_args(argv)

    lexicon = Lexicon()
    reset_kind = None
    if args.name in ("core_reset", "bist_hold"):
        reset_kind = "core" if args.name == "core_reset" else "bist"
        before, after = reset_streams(lexicon, args.seed)
        frames = before + after
        args.plusargs += f" +split={len(before)} +reset_kind={reset_kind} +reset_at=1500"
    elif args.name == "abort":
        frames = stream("channels", lexicon, args.seed)
    else:
        frames = stream(args.name, lexicon, args.seed)
    aborted = set()
    if args.name == "abort":
        aborted = set(random.Random(args.seed).sample(range(len(frames)), len(frames) // 10))
    os.makedirs(args.work, exist_ok=True)
    frames_file = os.path.join(args.work, f"{args.name}_{args.seed}.frames")
    out_file = os.path.join(args.work, f"{args.name}_{args.seed}.records")
    with open(frames_file, "w") as handle:
        for index, frame in enumerate(frames):
            mark = "01" if index in aborted else "00"
            handle.write(" ".join(f"{value:02x}" for value in frame) + f" {mark} 00\n")

    model = cm.Model(cm.Tables.load(TABLES), trace=True)
    for value, address, plusarg in ((args.scale, cm.LM_SCALE, "scale"),
                                    (args.penalty, cm.WORD_PENALTY, "penalty"),
                                    (args.threshold, cm.PRUNE_THRESHOLD, "threshold")):
        if value is not None:
            model.write_reg(address, value)
            args.plusargs += f" +{plusarg}={value}"
    expected = []
    if reset_kind is None:
        for index, frame in enumerate(frames):
            if index in aborted:
                continue
            record = model.frame(frame)
            if record is not None:
                expected.append(record.hex())

    command = [args.sim, f"+frames={frames_file}", f"+tables={TABLES}", f"+out={out_file}",
               f"+count={len(frames)}"] + args.plusargs.split()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, f"{args.name}_{args.seed}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL {args.name} seed {args.seed}: simulator exit {result.returncode}")
        return 1
    with open(out_file) as handle:
        got = [line.strip() for line in handle if line.strip()]

    if reset_kind is not None:
        # Records before the reset are a prefix of the undisturbed run. The
        # frames complete when the reset decides are decoded, abandoned in
        # the decoder (at most 3) or dropped and counted. The later ones are
        # kept and decoded after it, on channels that it has closed.
        released = [line for line in result.stdout.splitlines() if line.startswith("reset released")]
        if not released:
            print(f"FAIL {args.name} seed {args.seed}: reset never released")
            return 1
        words = released[0].replace(",", "").split()
        done, drops, complete = int(words[6]), int(words[9]), int(words[12])
        for frame in before[:done]:
            record = model.frame(frame)
            if record is not None:
                expected.append(record.hex())
        lost = complete - done - drops
        kept = before[complete:]
        print(f"  {done} records before the reset, {drops} buffered frames dropped, {lost} abandoned, "
              f"{len(kept)} kept")
        if done < 1 or lost < 0 or lost > 3:
            print(f"FAIL {args.name} seed {args.seed}: frame accounting")
            return 1
        if reset_kind == "core":
            model.core_reset()
        else:
            model.bist()
            model.tables_lost = False
        for frame in kept + after:
            record = model.frame(frame)
            if record is not None:
                expected.append(record.hex())

        # counters at the end: no drop after the reset, closed drops exact
        final = [line for line in result.stdout.splitlines() if line.startswith("frames ")]
        words = final[-1].split() if final else []
        if len(words) < 13 or int(words[5]) != model.counters[cm.CLOSED_DROPS] \
                or int(words[12]) != drops:
            print(f"FAIL {args.name} seed {args.seed}: counters {' '.join(words[4:])}, expected "
                  f"closed {model.counters[cm.CLOSED_DROPS]} reset drops {drops}")
            return 1

    errors = 0
    for index in range(max(len(got), len(expected))):
        want = expected[index] if index < len(expected) else "-"
        have = got[index] if index < len(got) else "-"
        if want != have:
            errors += 1
            if errors <= 5:
                print(f"  record {index}: expected {want} got {have}")
    status = "PASS" if errors == 0 else "FAIL"
    print(f"{status} {args.name} seed {args.seed}: {len(frames)} frames, "
          f"{len(expected)} records expected, {len(got)} received, {errors} mismatches")
    if errors:
        with open(os.path.join(args.work, f"{args.name}_{args.seed}.trace"), "w") as handle:
            for entry in model.trace_log:
                handle.write(model.format_trace(entry) + "\n")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
