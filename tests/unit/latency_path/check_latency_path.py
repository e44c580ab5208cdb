#!/usr/bin/env python3
# ===========================================================================
# check_latency_path.py : segment bounds of each measured frame's latency
# ===========================================================================

import argparse
import re
import sys

TAKE_LIMIT = 11.08
LOAD_ALLOWANCE = 25
TAKE_CEILING = 40.04
RESTART_AFTER_FETCH = 11
COPY_PIPELINE = (3, 4)
COPY_AFTER_FETCH = 31
MERGE_LIMIT = 8
RECORD_DELAY = 16
RECORD_LIMIT = 50
TOTAL_LIMIT = 229.04
SUM_TOLERANCE = 0.05
SLACK = 1e-6

# The testbench rounds clk's half period to the picosecond, so its clock
# runs at 9.616 ns while times are divided by 9.615 ns. Over 230 cycles
# that reads up to 0.03 cycles long.
PERIOD_SLACK = 0.03
TABLE_ROWS = 15

PATH_LINE = re.compile(r"PATH (\d+\.\d+) (\d+) (\w+)((?: \S+)*)$")
LATENCY_LINE = re.compile(r"LATENCY frame (\d+) record (\d+) cycles (\d+\.\d)$")
LONGEST_LINE = re.compile(r"LATENCY longest of \d+: frame \d+ record \d+ bytes [0-9a-f ]+$")
START_LINE = re.compile(r"test latency: \d+ expected records, clk (\d+\.\d+) ns$")
END_LINE = re.compile(r"test latency: \d+ records, (\d+) frames sent, \d+ discarded")

# event name and the fields that it carries
FIELDS = {
    "frame_done": (),
    "beam_load": (),
    "fill": (),
    "take": ("live",),
    "prep": ("short",),
    "last_fetch": (),
    "state": ("count",),
    "restart": ("place", "resume"),
    "merge": (),
    "release": (),
    "hold": (),
    "record_load": ("words",),
    "last_byte": (),
}


class Event:
    def __init__(self, time, edge, name, values):
        self.time = time
        self.edge = edge
        self.name = name
        self.values = values


class CheckFailed(Exception):
    pass


# ---------------------------------------------------------------------------
# Log
# ---------------------------------------------------------------------------

def parse_path(match):
    time = float(match.group(1))
    edge = int(match.group(2))
    name = match.group(3)
    words = match.group(4).split()
    if name not in FIELDS:
        return None
    values = {}
    if name == "state":
        if not words or not words[0].startswith("ST_"):
            return None
        values["state"] = words.pop(0)
    for word in words:
        key, _, value = word.partition("=")
        if not value.isdigit():
            return None
        values[key] = int(value)
    if tuple(key for key in values if key != "state") != FIELDS[name]:
        return None
    return Event(time, edge, name, values)


def read_log(path):
    events = []
    measured = []
    problems = []
    period = None
    frames_sent = None
    passed = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("PATH "):
                match = PATH_LINE.match(line)
                event = parse_path(match) if match else None
                if event is None:
                    problems.append(f"line {number} not parsed: {line}")
                else:
                    events.append(event)
            elif line.startswith("LATENCY"):
                match = LATENCY_LINE.match(line)
                if match:
                    measured.append(tuple(int(match.group(n)) for n in (1, 2)) + (float(match.group(3)),))
                elif not LONGEST_LINE.match(line):
                    problems.append(f"line {number} not parsed: {line}")
            elif START_LINE.match(line):
                period = float(START_LINE.match(line).group(1))
            elif END_LINE.match(line):
                frames_sent = int(END_LINE.match(line).group(1))
            elif line == "BENCH PASS":
                passed = True
    if period is None:
        problems.append("no clk period in the log")
    if frames_sent is None:
        problems.append("no count of frames sent in the log")
    if not passed:
        problems.append("the testbench did not print BENCH PASS")
    return events, measured, period, frames_sent, problems


# ---------------------------------------------------------------------------
# Segments of one frame
# ---------------------------------------------------------------------------

class Frame:
    pass


def first_after(events, name, time):
    for event in events:
        if event.name == name and event.time > time:
            return event
    raise CheckFailed(f"no {name} after {time:.3f} ns")


def between(events, name, start, end):
    return [event for event in events if event.name == name and start < event.time <= end]


def cycles(start, end, period):
    return (end.time - start.time) / period


def whole(start, end):
    return end.edge - start.edge


def build_frame(events, frame_done, index, record, bench_cycles, period):
    frame = Frame()
    frame.index = index
    frame.record = record
    frame.bench = bench_cycles
    if index >= len(frame_done):
        raise CheckFailed(f"no frame_done to match ({len(frame_done)} seen)")
    start = frame_done[index]

    # intake and epochs
    take = first_after(events, "take", start.time)
    frame.live = take.values["live"]
    frame.short = first_after(events, "prep", take.time).values["short"] if frame.live else 0
    fetch = first_after(events, "last_fetch", take.time)

    # A beam load falls before the last byte, so it is looked for back to
    # the previous record.
    previous = [event.time for event in events if event.name == "last_byte" and event.time < start.time]
    window = previous[-1] if previous else 0.0
    loads = between(events, "beam_load", window, take.time)
    frame.load = cycles(start, loads[-1], period) if loads else None
    frame.load_to_take = whole(loads[-1], take) if loads else None
    frame.fills = len(between(events, "fill", loads[-1].time, take.time)) if loads else 0

    # write-back and output
    load = first_after(events, "record_load", fetch.time)
    frame.words = load.values["words"]
    frame.bytes = 1 + 2 * frame.words
    last_byte = first_after(events, "last_byte", load.time)

    # Segments in cycles of the nominal period add up to the testbench's
    # figure. The rules on whole cycles use the edge counts.
    frame.segments = [cycles(start, take, period), cycles(take, fetch, period),
                      cycles(fetch, load, period), cycles(load, last_byte, period)]
    frame.total = cycles(start, last_byte, period)
    frame.take = frame.segments[0]
    frame.fetch = whole(take, fetch)
    frame.record_wait = whole(fetch, load)
    frame.send = whole(load, last_byte)

    states = between(events, "state", take.time, load.time)
    frame.states = [(event.values["state"], whole(fetch, event), event.values["count"])
                    for event in states]
    names = [name for name, _, _ in frame.states]
    if not names or names[0] not in ("ST_COPY", "ST_EOU"):
        raise CheckFailed(f"write-back starts with {names[:1]}, not ST_COPY or ST_EOU")
    frame.eou = names[0] == "ST_EOU"
    frame.copy_end = None
    frame.survivors = None
    frame.merge_pass = 0
    for position, (name, time, _) in enumerate(frame.states):
        following = frame.states[position + 1] if position + 1 < len(frame.states) else None
        if name == "ST_COPY":
            if following is None:
                raise CheckFailed("copy not ended before the record load")
            frame.copy_end = following[1] - 1
            frame.survivors = following[2]
        if name == "ST_MERGE":
            if following is None:
                raise CheckFailed("merge pass not ended before the record load")
            frame.merge_pass += following[1] - time
    frame.forced = "ST_FORCED" in names
    frame.release_read = "ST_RELEASE_READ" in names
    frame.releases = len(between(events, "release", take.time, load.time))
    frame.merges = len(between(events, "merge", take.time, load.time))
    frame.holds = len(between(events, "hold", take.time, load.time))
    frame.restarts = [(whole(fetch, event), event.values["resume"])
                      for event in between(events, "restart", take.time, load.time)]
    return frame


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_frame(frame):
    faults = []
    total = sum(frame.segments)

    if abs(total - frame.bench) > SUM_TOLERANCE + SLACK:
        faults.append(f"segments add to {total:.2f}, testbench {frame.bench:.1f}")

    # A loaded beam is taken at most 25 cycles plus one a history read
    # after its first beam read, counted in edges.
    loaded = frame.load_to_take is not None and frame.load_to_take <= LOAD_ALLOWANCE + frame.fills
    if frame.take > TAKE_LIMIT + PERIOD_SLACK and not loaded:
        faults.append(f"take {frame.take:.2f} over {TAKE_LIMIT:.2f}"
                      + ("" if frame.load is None else
                         f", and {frame.load_to_take} cycles after the beam load, over "
                         f"{LOAD_ALLOWANCE} + {frame.fills}"))
    if frame.take > TAKE_CEILING + PERIOD_SLACK:
        faults.append(f"take {frame.take:.2f} over {TAKE_CEILING:.2f}")

    epochs = 7 * frame.live + (3 if frame.short else 6)
    if frame.fetch != epochs:
        faults.append(f"last fetch {frame.fetch} after the take, expected {epochs}")

    # After a restart the copy reads the list again from the resume place,
    # one place a cycle, and ends three cycles after the last place read,
    # or four when the last survivor is a duplicate.
    for time, _ in frame.restarts:
        if time > RESTART_AFTER_FETCH:
            faults.append(f"restart at F+{time}, over F+{RESTART_AFTER_FETCH}")
    if not frame.eou:
        if frame.restarts:
            last, resume = frame.restarts[-1]
            places = frame.survivors - resume
            if frame.copy_end - last - places not in COPY_PIPELINE:
                faults.append(f"copy ends {frame.copy_end - last} cycles after the last restart, "
                              f"which resumed at place {resume} of {frame.survivors}")
        if frame.copy_end > COPY_AFTER_FETCH:
            faults.append(f"copy ends at F+{frame.copy_end}, over F+{COPY_AFTER_FETCH}")

    if frame.merges > MERGE_LIMIT:
        faults.append(f"{frame.merges} merges, over {MERGE_LIMIT}")
    if frame.merge_pass != (frame.merges + 1 if frame.merges else 0):
        faults.append(f"merge pass of {frame.merge_pass} cycles for {frame.merges} merges")

    # A record is held until RECORD_DELAY cycles after its frame's last fetch.
    if not frame.eou:
        expected = (frame.merge_pass + (3 if frame.forced else 0) + frame.releases + 1
                    + (3 if frame.release_read else 0) + 1 + frame.holds)
        if frame.record_wait - frame.copy_end != expected:
            sequence = " ".join(f"{name}@F{time:+d}" for name, time, _ in frame.states)
            faults.append(f"record load {frame.record_wait - frame.copy_end} cycles after the copy, "
                          f"expected {expected} with {frame.holds} held; states {sequence}")
    if frame.holds and frame.record_wait != RECORD_DELAY:
        faults.append(f"held record loaded at F+{frame.record_wait}, not F+{RECORD_DELAY}")
    if frame.record_wait > RECORD_LIMIT:
        faults.append(f"record load at F+{frame.record_wait}, over {RECORD_LIMIT}")

    if frame.send not in (3 * frame.bytes - 1, 3 * frame.bytes):
        faults.append(f"last byte {frame.send} cycles after the load for {frame.bytes} bytes")

    if total > TOTAL_LIMIT + PERIOD_SLACK:
        faults.append(f"total {total:.2f} over {TOTAL_LIMIT}")
    return faults


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def restart_text(frame):
    after = [f"F+{time}:{resume}" for time, resume in frame.restarts if time > 0]
    return ",".join(after) if after else "-"


def print_table(frames):
    header = ("frame", "record", "total", "A", "B", "C", "D", "live", "short", "load",
              "restarts", "merges", "forced", "r", "read", "held", "bytes", "path")
    rows = []
    for frame in sorted(frames, key=lambda frame: -frame.total)[:TABLE_ROWS]:
        load = "-" if frame.load is None else f"{frame.load:.1f}/{frame.fills}"
        rows.append((str(frame.index), str(frame.record), f"{frame.total:.2f}", f"{frame.take:.2f}",
                     str(frame.fetch), str(frame.record_wait), str(frame.send), str(frame.live),
                     "yes" if frame.short else "no", load, restart_text(frame), str(frame.merges),
                     "yes" if frame.forced else "no", str(frame.releases),
                     "yes" if frame.release_read else "no", str(frame.holds), str(frame.bytes),
                     "eou" if frame.eou else "copy"))
    widths = [max(len(row[n]) for row in rows + [header]) for n in range(len(header))]
    for row in [header] + rows:
        print("  ".join(text.rjust(width) for text, width in zip(row, widths)))


def print_maxima(frames):
    print()
    for label, key in (("A take", "take"), ("B last fetch", "fetch"), ("C record load", "record_wait"),
                       ("D last byte", "send"), ("total", "total")):
        frame = max(frames, key=lambda frame: getattr(frame, key))
        print(f"largest {label:<14} {getattr(frame, key):>8.2f}  frame {frame.index}")

    # the steps of the derived bound, as far as the run reaches them
    steps = (("history reads of a load", lambda frame: frame.fills, 32),
             ("restart after F", lambda frame: max([time for time, _ in frame.restarts], default=0), 11),
             ("merges", lambda frame: frame.merges, 8),
             ("releases", lambda frame: frame.releases, 2),
             ("release reads", lambda frame: int(frame.release_read), 1),
             ("long preparations", lambda frame: int(frame.live > 0 and not frame.short), 1))
    for label, value, bound in steps:
        frame = max(frames, key=value)
        print(f"most {label:<23} {value(frame):>3} of {bound:<3} frame {frame.index}")


def print_counts(frames):
    print()
    copied = [frame for frame in frames if not frame.eou]
    print(f"frames measured: {len(frames)} ({len(copied)} with a copy, "
          f"{len(frames) - len(copied)} end of utterance)")
    print(f"frames with a beam load: {sum(frame.load is not None for frame in frames)}")
    restarted = [frame for frame in copied if frame.restarts]
    full = [frame for frame in restarted if frame.restarts[-1][1] == 0 and frame.survivors == 16]
    print(f"frames with a restarted copy: {len(restarted)} ({len(full)} resumed at place 0 of 16)")
    print(f"frames with a held record: {sum(frame.holds > 0 for frame in frames)}")
    late = [frame for frame in frames
            if any(time > 0 for time, _ in frame.restarts) and frame.merges
            and frame.forced and frame.words == 2]
    print(f"restart after F, merge and forced release of two words: {len(late)}")
    for frame in late:
        print(f"  frame {frame.index} record {frame.record} total {frame.total:.2f} "
              f"restarts {restart_text(frame)} merges {frame.merges}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the testbench's latency run with the probe")
    args = parser.parse_args()

    events, measured, period, frames_sent, problems = read_log(args.log)
    frame_done = [event for event in events if event.name == "frame_done"]
    if frames_sent is not None and len(frame_done) != frames_sent:
        problems.append(f"{len(frame_done)} frame_done events for {frames_sent} frames sent")
    if not measured:
        problems.append("no measured frame in the log")

    frames = []
    if period is not None:
        for index, record, bench_cycles in measured:
            try:
                frame = build_frame(events, frame_done, index, record, bench_cycles, period)
            except CheckFailed as error:
                problems.append(f"frame {index}: {error}")
                continue
            frame.faults = check_frame(frame)
            frames.append(frame)

    if frames:
        print_table(frames)
        print_maxima(frames)
        print_counts(frames)
        print()
    for frame in frames:
        for fault in frame.faults:
            print(f"FAIL frame {frame.index} record {frame.record}: {fault}")
    for problem in problems:
        print(f"FAIL {problem}")

    failed = problems or any(frame.faults for frame in frames)
    print(f"check_latency_path: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
