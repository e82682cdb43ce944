import argparse
import collections
import sys

LIMIT = 2048
WEST_PLACES = ("beat", "row", "frame")
WEST_OUTSIDE = ("config", "dropped")
EAST_OTHER = ("reset", "trailer")


class LogError(Exception):
    pass


class Run:
    def __init__(self):
        self.test = None
        self.seed = None
        self.expected = set()
        self.row_ends = collections.defaultdict(dict)
        self.heights = {}
        self.first_records = {}
        self.resets = {}
        self.stall_edge = None
        self.end = None


def number(word):
    if not word.isdigit():
        raise ValueError(word)
    return int(word)


def parse_line(run, words):
    kind = words[1] if len(words) > 1 else None
    if words[0] != "EVENT" or kind is None:
        raise ValueError
    if run.test is None and kind != "run":
        raise LogError("the log does not begin with a run line")

    if kind == "run" and len(words) == 4 and run.test is None:
        run.test = words[2]
        run.seed = number(words[3])
    elif kind == "expect" and len(words) == 5:
        run.expected.add(tuple(number(word) for word in words[2:]))
    elif kind == "west" and len(words) == 7:
        edge, segment = number(words[2]), number(words[3])
        place = words[6]
        if place in WEST_OUTSIDE:
            if words[4:6] != ["-", "-"]:
                raise ValueError
            return
        if place not in WEST_PLACES:
            raise ValueError
        frame, row = number(words[4]), number(words[5])
        if place != "beat":
            run.row_ends[(segment, frame)][row] = edge
        if place == "frame":
            run.heights[(segment, frame)] = row + 1
    elif kind == "east" and len(words) == 6:
        edge, segment, frame = (number(word) for word in words[2:5])
        if words[5] in EAST_OTHER:
            return
        band = (segment, frame, number(words[5]))
        run.first_records.setdefault(band, edge)
    elif kind == "reset" and len(words) == 4:
        edge, segment = number(words[2]), number(words[3])
        run.resets[segment - 1] = edge
    elif kind == "stall" and len(words) == 3 and run.stall_edge is None:
        run.stall_edge = number(words[2])
    elif kind == "end" and len(words) == 6:
        edge, stalled, errors, stopped = (number(word) for word in words[2:])
        if stalled > 1 or stopped > 1:
            raise ValueError
        run.end = {"edge": edge, "stalled": stalled == 1, "errors": errors, "stopped": stopped == 1}
    else:
        raise ValueError


def read_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LogError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise LogError(f"{path} is empty")

    run = Run()
    for line_number, text in enumerate(lines, 1):
        if run.end is not None:
            raise LogError(f"line {line_number} follows the end line")
        try:
            parse_line(run, text.split())
        except (ValueError, IndexError):
            raise LogError(f"line {line_number} cannot be parsed: {text!r}")
    if run.end is None:
        raise LogError(f"{path} is truncated, it has no end line")
    if (run.stall_edge is not None) != run.end["stalled"]:
        raise LogError("the stall line and the end line disagree")
    return run


def reference(run, segment, frame, band):
    """Edge of the beat that closes a band, or None while the band is still open."""
    row_ends = run.row_ends.get((segment, frame), {})
    if band + 1 in row_ends:
        return row_ends[band + 1], f"row {band + 1}"
    if run.heights.get((segment, frame)) == band + 1:
        return row_ends[band], "frame end"
    return None, None


def cut_by_reset(run, segment, closed):
    """Whether a reset came before the band's record was due. Transfers go on for two edges after A0."""
    if segment not in run.resets:
        return False
    return closed is None or closed + LIMIT >= run.resets[segment] + 2


def frame_label(segment, frame):
    return f"{segment}:{frame}" if segment else str(frame)


def check(run):
    problems = []
    timed = []
    print(f"band latency: test {run.test}, seed {run.seed}, "
          + (f"egress stalled from edge {run.stall_edge}" if run.stall_edge is not None else "egress never stalled"))
    if run.end["errors"]:
        problems.append(f"the bench reported {run.end['errors']} errors")
    if run.end["stopped"]:
        problems.append("the run was stopped before its end")

    # bands of every frame
    frames = set(run.row_ends) | {band[:2] for band in run.expected} | {band[:2] for band in run.first_records}
    print(f"  {'frame':>6} {'band':>5}  {'closed by':10} {'closed':>8} {'record':>8} {'cycles':>7}")
    for segment, frame in sorted(frames):
        bands = {band for (s, f, band) in run.expected | set(run.first_records) if (s, f) == (segment, frame)}
        height = run.heights.get((segment, frame))
        row_ends = run.row_ends.get((segment, frame), {})
        bands |= {row - 1 for row in row_ends if row >= 1}
        if height is not None:
            bands.add(height - 1)
        label = frame_label(segment, frame)
        for band in sorted(bands):
            key = (segment, frame, band)
            closed, closed_by = reference(run, segment, frame, band)
            record = run.first_records.get(key)
            if record is None and key not in run.expected:
                print(f"  {label:>6} {band:>5}  {closed_by!s:10} {closed!s:>8} {'-':>8} {'none':>7}  no points expected")
                continue
            if record is None and cut_by_reset(run, segment, closed):
                print(f"  {label:>6} {band:>5}  {closed_by!s:10} {closed!s:>8} {'-':>8} {'none':>7}  cut by the reset at edge {run.resets[segment]}")
                continue
            if record is None:
                problems.append(f"frame {label} band {band} has no record")
                continue
            if key not in run.expected:
                problems.append(f"frame {label} band {band} sent a record that the expectation lacks")
            if closed is None:
                problems.append(f"frame {label} band {band} sent a record at edge {record} before its rows were closed")
                continue
            cycles = record - closed
            note = "  over the limit" if cycles > LIMIT else ""
            print(f"  {label:>6} {band:>5}  {closed_by:10} {closed:>8} {record:>8} {cycles:>7}{note}")
            if cycles < 0:
                problems.append(f"frame {label} band {band} sent a record {-cycles} cycles before its rows were closed")
            timed.append((cycles, label, band))

    if not timed:
        problems.append("no band was timed")
    worst = max(timed) if timed else None
    if worst is not None:
        figure = f"worst {worst[0]} cycles (frame {worst[1]} band {worst[2]}) over {len(timed)} bands, limit {LIMIT}"
    if run.stall_edge is not None:
        for problem in problems:
            print(f"BAND LATENCY FAIL {problem}")
        if problems:
            return 1
        print(f"BAND LATENCY STALLED {figure}, not covered by the requirement because egress was stalled")
        return 0
    if worst is not None and worst[0] > LIMIT:
        problems.append(figure)
    for problem in problems:
        print(f"BAND LATENCY FAIL {problem}")
    if problems:
        return 1
    print(f"BAND LATENCY PASS {figure}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="EVENT lines of one run of the bench with +events")
    arguments = parser.parse_args()

    try:
        run = read_log(arguments.log)
    except LogError as error:
        print(f"BAND LATENCY FAIL {error}")
        return 1
    return check(run)


if __name__ == "__main__":
    sys.exit(main())
