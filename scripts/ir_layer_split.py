#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TCL = Path(__file__).with_name("ir_layer_split.tcl")
GROUPS = [
    ["M9", "V8"],
    ["M8", "V7"],
    ["M7", "V6"],
    ["M6", "V5"],
    ["M5", "V4"],
    ["M4", "V3", "M3", "V2"],
    ["M2", "V1"],
    ["M1"],
]
MATCH_MV = 0.1
TIMEOUT_S = 1200
RESULT = re.compile(
    r"^IR SPLIT (\S+) ideal (\S+) worst ([0-9.]+) mV at (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\) um$", re.M
)
REPORTED = re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$", re.M)


class SplitError(Exception):
    pass


def run(args, net, group):
    slug = "_".join(group) if group else "baseline"
    folder = Path(args.work) / net
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{slug}.log"
    env = dict(os.environ)
    env.update(
        IR_DB=args.db,
        IR_POWER=args.power,
        IR_NET=net,
        IR_CONFIG=args.config,
        IR_IDEAL=" ".join(group),
        IR_VOLTAGES=str(folder / f"{slug}.voltage.csv"),
    )
    command = ["openroad", "-no_init", "-exit", "-threads", "1", str(TCL)]
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise SplitError(f"{net} {slug}: no result after {TIMEOUT_S} s, see {log}")
    except OSError as error:
        raise SplitError(f"{net} {slug}: cannot start openroad ({error})")
    text = log.read_text(errors="replace")
    failure = re.search(r"^IR SPLIT FAIL .*$", text, re.M)
    if done.returncode != 0 or failure:
        reason = failure.group(0)[len("IR SPLIT FAIL "):] if failure else f"openroad exited with {done.returncode}"
        raise SplitError(f"{net} {slug}: {reason}, see {log}")
    reported = REPORTED.search(text)
    result = RESULT.search(text)
    if not reported:
        raise SplitError(f"{net} {slug}: no 'Worstcase IR drop' line in {log}")
    if not result or result.group(1) != net:
        raise SplitError(f"{net} {slug}: no worst point in {log}")
    return {
        "group": group,
        "worst_mv": float(result.group(3)),
        "point": (float(result.group(6)), float(result.group(7))),
        "node": result.group(5),
        "voltages": env["IR_VOLTAGES"],
    }


def run_all(args, jobs):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, args, net, group): (net, tuple(group)) for net, group in jobs}
        try:
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
                net, group = futures[future]
                print(f"{net} {' '.join(group) or 'baseline'}: {results[futures[future]]['worst_mv']:.3f} mV", flush=True)
        except SplitError:
            pool.shutdown(wait=True, cancel_futures=True)
            raise
    return results


def supply(net):
    return 0.7 if net == "VDD" else 0.0


def node_drop(voltages, net, node):
    inst, term = node.rsplit("/", 1)
    with open(voltages) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if fields[0] == inst and fields[1] == term:
                return abs(float(fields[5]) - supply(net)) * 1e3
    raise SplitError(f"no node {node} in {voltages}")


def reference_drop(folder, net):
    voltages = Path(folder) / f"{net}.voltage.csv"
    log = Path(folder) / f"{net}.log"
    for path in (voltages, log):
        if not path.is_file():
            raise SplitError(f"no sign-off file {path}")
    reported = REPORTED.search(log.read_text(errors="replace"))
    if not reported:
        raise SplitError(f"no 'Worstcase IR drop' line in {log}")
    worst = None
    with open(voltages) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) < 6:
                raise SplitError(f"unparsed line in {voltages}: {line.strip()}")
            drop = abs(float(fields[5]) - supply(net)) * 1e3
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise SplitError(f"no node voltages in {voltages}")
    return worst, float(reported.group(1)) * 1e3


def table(net, baseline, reference, parts):
    x, y = baseline["point"]
    lines = [f"{net}: baseline {baseline['worst_mv']:.3f} mV at ({x:.2f}, {y:.2f}) um"]
    if reference:
        lines[0] += f", sign-off {reference[0]:.3f} mV (voltage file) and {reference[1]:.1f} mV (log)"
    lines += [
        "",
        f"{'Ideal layers':<16}{'Worst (mV)':>11}{'Carried (mV)':>14}{'Share (%)':>11}"
        f"   {'Worst point (um)':<20}{'At baseline point (mV)':>22}",
    ]
    total = 0.0
    for part in parts:
        carried = baseline["worst_mv"] - part["worst_mv"]
        total += carried
        share = 100.0 * carried / baseline["worst_mv"]
        point = "({:.2f}, {:.2f})".format(*part["point"])
        lines.append(
            f"{' '.join(part['group']):<16}{part['worst_mv']:>11.3f}{carried:>14.3f}{share:>11.1f}"
            f"   {point:<20}{part['at_baseline_mv']:>22.3f}"
        )
    lines.append(f"{'sum of parts':<16}{'':>11}{total:>14.3f}{100.0 * total / baseline['worst_mv']:>11.1f}")
    lines.append(f"{'baseline':<16}{'':>11}{baseline['worst_mv']:>14.3f}{100.0:>11.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--power", required=True, help="instance power, tab separated with a total_w column")
    parser.add_argument("--config", default="signoff/kpd.toml")
    parser.add_argument("--reference", help="folder with sign-off's NET.log and NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--work", default="build/irsplit")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
    parser.add_argument("--title", action="append", default=[], help="header line, can be repeated")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        for path in (args.db, args.power, args.config, TCL):
            if not Path(path).is_file():
                raise SplitError(f"missing input {path}")

        # BASELINE
        baselines = run_all(args, [(net, []) for net in args.nets])
        references = {}
        if args.reference:
            for net in args.nets:
                references[net] = reference_drop(args.reference, net)
                difference = baselines[(net, ())]["worst_mv"] - references[net][0]
                if abs(difference) > MATCH_MV:
                    raise SplitError(
                        f"{net} baseline {baselines[(net, ())]['worst_mv']:.3f} mV is {difference:+.3f} mV "
                        f"from sign-off's {references[net][0]:.3f} mV"
                    )

        # IDEAL GROUPS
        parts = run_all(args, [(net, group) for net in args.nets for group in GROUPS])
        for (net, group), part in parts.items():
            part["at_baseline_mv"] = node_drop(part["voltages"], net, baselines[(net, ())]["node"])
    except SplitError as error:
        print(f"IR SPLIT FAIL {error}", file=sys.stderr)
        return 1

    lines = list(args.title)
    lines += [
        "Generated by scripts/ir_layer_split.py. Each group is made ideal (1e-4 of its resistance) in turn.",
        "Command: python3 -B " + " ".join(shlex.quote(word) for word in sys.argv),
    ]
    for net in args.nets:
        lines += [""] + table(
            net, baselines[(net, ())], references.get(net), [parts[(net, tuple(group))] for group in GROUPS]
        )
    lines += ["", "An ideal group also reroutes current through the others, so the parts overlap and need not add up."]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
