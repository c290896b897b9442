#!/usr/bin/env python3
"""Hold buffers of one level by class and by the stage that added them, and clock arrivals by gate."""

import argparse
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import UnreadableFile, hold_buffer_names  # noqa: E402

STAGES = [("6_cts", "clock tree"), ("7_global_route", "global route"), ("8_route", "post-route"),
          ("final", "finish")]
PARTITION_MASTER = "demap_layer"
CLASSES = [
    ("leaf", "scan link inside one clock leaf"),
    ("root", "scan link across leaves behind one gate"),
    ("cross", "scan link between different gates or gated and ungated"),
    ("functional", "functional path"),
    ("partition", "partition pin (top only)"),
    ("ports", "ports"),
]


def read_table(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise UnreadableFile(str(error)) from error
    if not rows:
        raise UnreadableFile(f"{path}: no rows")
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


def is_partition(kind, clock_pin, masters):
    if kind.startswith("macro:") and not kind.startswith("macro:fakeram"):
        return True
    return masters.get(clock_pin, "").startswith(PARTITION_MASTER)


def classify(row, masters):
    end_kind = row["end_kind"]
    start_kind = row["start_kind"]
    if start_kind == "port" or end_kind == "port":
        return "ports"
    if is_partition(start_kind, row["path_start"], masters) or is_partition(start_kind, row["launch_clock_pin"], masters) \
            or is_partition(end_kind, row["capture_clock_pin"], masters):
        return "partition"
    if end_kind == "register:SI" and row["launch_leaf"] and row["capture_leaf"]:
        if row["launch_leaf"] == row["capture_leaf"]:
            return "leaf"
        if row["launch_root"] == row["capture_root"]:
            return "root"
        return "cross"
    return "functional"


def skew(row):
    launch = number(row["launch_min"])
    capture = number(row["capture_min"])
    if launch is None or capture is None:
        return None
    return capture - launch


def derated_skew(row):
    launch = number(row["launch_min"])
    capture = number(row["capture_max"])
    if launch is None or capture is None:
        return None
    return capture - launch


def unbuffered_slack(row):
    slack = number(row["slack"])
    start = number(row["start_arrival"])
    end = number(row["end_arrival"])
    if slack is None or start is None or end is None:
        return None
    return slack - (end - start)


def summary(values):
    if not values:
        return "", ""
    return f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--study", required=True, help="folder with buffers.tsv and registers.tsv")
    parser.add_argument("--layout", required=True, help="folder with the stage DEFs")
    parser.add_argument("--final-only", action="store_true", help="compare no stages (their DEFs are gone)")
    arguments = parser.parse_args()

    try:
        buffers = read_table(os.path.join(arguments.study, "buffers.tsv"))
        registers = read_table(os.path.join(arguments.study, "registers.tsv"))
        stages = STAGES[-1:] if arguments.final_only else STAGES
        stage_names = {stage: set(hold_buffer_names(os.path.join(arguments.layout, stage + ".def")))
                       for stage, _ in stages}
    except UnreadableFile as error:
        print(f"hold_table: {error}", file=sys.stderr)
        return 1

    final_names = stage_names["final"]
    traced = {row["buffer"] for row in buffers}
    if traced != final_names:
        print(f"hold_table: {len(traced)} buffers traced, {len(final_names)} in final.def", file=sys.stderr)
        return 1

    # Stage of each buffer
    def stage_of(name):
        for stage, label in stages:
            if name in stage_names[stage]:
                return label
        return "unknown"

    # Buffers by class and stage
    masters = {row["clock_pin"]: row["master"] for row in registers}
    classes = {key: [] for key, _ in CLASSES}
    for row in buffers:
        row["class"] = classify(row, masters)
        row["stage"] = stage_of(row["buffer"])
        classes[row["class"]].append(row)

    print(f"Hold buffers of {arguments.layout}/final.def: {len(buffers)}")
    print()
    print("Counts by stage (names present in each DEF)")
    previous = set()
    for stage, label in stages:
        names = stage_names[stage]
        print(f"  {stage + '.def':22s} {len(names):6d}  new {len(names - previous):6d}  "
              f"gone {len(previous - names):5d}")
        previous = names
    print()

    labels = [label for _, label in stages]
    header = ["class", "count"] + labels + ["median skew ps", "worst skew ps", "with arrivals",
                                           "median late-early ps", "median slack ps", "median slack unbuffered ps"]
    print("\t".join(header))
    for key, title in CLASSES:
        rows = classes[key]
        values = [value for value in map(skew, rows) if value is not None]
        by_stage = [sum(1 for row in rows if row["stage"] == label) for label in labels]
        typical, worst = summary(values)
        if key == "ports":
            typical, worst = "", ""
        slacks = [number(row["slack"]) for row in rows if number(row["slack"]) is not None]
        unbuffered = [value for value in map(unbuffered_slack, rows) if value is not None]
        derated = [value for value in map(derated_skew, rows) if value is not None]
        late_early = f"{statistics.median(derated):.1f}" if derated and key != "ports" else ""
        print("\t".join([title, str(len(rows))] + [str(count) for count in by_stage]
                        + [typical, worst, str(len(values)), late_early,
                           f"{statistics.median(slacks):.1f}" if slacks else "",
                           f"{statistics.median(unbuffered):.1f}" if unbuffered else ""]))
    print()

    # Cross links by kind
    cross = classes["cross"]
    gated_ungated = sum(1 for row in cross
                        if row["launch_root"].startswith("ungated:") != row["capture_root"].startswith("ungated:"))
    print(f"Cross links: {gated_ungated} between gated and ungated registers, "
          f"{len(cross) - gated_ungated} between two gates")
    for direction, test in (("ungated to gated", lambda row: row["launch_root"].startswith("ungated:")
                             and not row["capture_root"].startswith("ungated:")),
                            ("gated to ungated", lambda row: not row["launch_root"].startswith("ungated:")
                             and row["capture_root"].startswith("ungated:"))):
        values = [skew(row) for row in cross if test(row) and skew(row) is not None]
        typical, worst = summary(values)
        print(f"  {direction}: {len(values)} links, median skew {typical} ps, worst {worst} ps")
    print()

    # Clock arrival by gate root
    roots = {}
    for row in registers:
        root = row["root"]
        if row["master"].startswith(PARTITION_MASTER):
            root = "partition clock pins"
        roots.setdefault(root, []).append(float(row["arrival_min"]))
    with open(os.path.join(arguments.study, "roots.tsv"), "w") as file:
        file.write("root\tregisters\tmean_ps\tstdev_ps\tmin_ps\tmax_ps\n")
        for root, values in sorted(roots.items(), key=lambda item: -len(item[1])):
            spread = statistics.pstdev(values)
            file.write(f"{root}\t{len(values)}\t{statistics.mean(values):.1f}\t{spread:.1f}\t"
                       f"{min(values):.1f}\t{max(values):.1f}\n")
    ungated = [value for root, values in roots.items() if root.startswith("ungated:") for value in values]
    gated_means = [statistics.mean(values) for root, values in roots.items()
                   if not root.startswith("ungated:") and root != "partition clock pins" and len(values) > 1]
    print(f"Clock arrival at FF, shift mode, {len(roots)} roots, {len(registers)} clock pins")
    if ungated:
        print(f"  ungated: {len(ungated)} pins, mean {statistics.mean(ungated):.1f} ps, "
              f"stdev {statistics.pstdev(ungated):.1f} ps")
    if gated_means:
        print(f"  gated roots: {len(gated_means)}, their means from {min(gated_means):.1f} to "
              f"{max(gated_means):.1f} ps (median {statistics.median(gated_means):.1f} ps)")
    print(f"  per root: {os.path.join(arguments.study, 'roots.tsv')}")

    with open(os.path.join(arguments.study, "classified.tsv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(buffers[0].keys()), delimiter="\t")
        writer.writeheader()
        writer.writerows(buffers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
