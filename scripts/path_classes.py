#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py   Failing endpoints grouped by path class
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import OrderedDict

PORT_CLASSES = (("east ports", "ls"), ("west ports", "walk_"), ("south ports", "inv_"))
PIPE_UNITS = ("u_pipe0.", "u_pipe1.", "u_l1.")
OTHER_UNITS = OrderedDict((("u_apb.", "APB statistics and registers"), ("u_missq.", "miss queue"),
                           ("u_l2.", "L2 control"), ("u_repl.", "replacement and copy"),
                           ("u_maint.", "maintenance"), ("u_walk.", "walker interface"),
                           ("u_pfb.", "prefetch buffer")))


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name


def path_class(start, end, start_clock, end_clock):
    if start_clock != end_clock:
        return "clk/pclk crossing"
    for label, prefix in PORT_CLASSES:
        if (is_port(start) and start.startswith(prefix)) or (is_port(end) and end.startswith(prefix)):
            return label
    if is_port(start) or is_port(end):
        return "other ports"
    if "u_macro/" in start:
        return "macro outputs"
    if "u_macro/" in end:
        return "paths into macros"
    if start.startswith(PIPE_UNITS) or end.startswith(PIPE_UNITS):
        return "pipes and L1 search"
    for prefix, label in OTHER_UNITS.items():
        if end.startswith(prefix):
            return "other flop to flop: " + label
    return "other flop to flop: rest"


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints by path class")
    parser.add_argument("endpoints", help="endpoints.tcl report: slack, start, end, clocks")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints below this slack in ps")
    args = parser.parse_args()

    labels = ["east ports", "west ports", "south ports", "other ports", "macro outputs", "paths into macros",
              "clk/pclk crossing", "pipes and L1 search"]
    labels += ["other flop to flop: " + label for label in OTHER_UNITS.values()] + ["other flop to flop: rest"]
    classes = OrderedDict((label, {"count": 0, "worst": None, "path": None}) for label in labels)
    lines = 0
    expected = None
    with open(args.endpoints) as report:
        for number, line in enumerate(report, start=1):
            if line.startswith("# endpoints "):
                expected = int(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"path_classes: line {number} has {len(fields)} fields, not 5")
            slack, start, end, start_clock, end_clock = float(fields[0]), *fields[1:]
            lines += 1
            if slack >= args.below:
                continue
            label = path_class(start, end, start_clock, end_clock)
            entry = classes[label]
            entry["count"] += 1
            if entry["worst"] is None or slack < entry["worst"]:
                entry["worst"], entry["path"] = slack, (start, end)
    if expected is None or expected != lines:
        sys.exit(f"path_classes: the report lists {lines} endpoints against its header's {expected}")

    print(f"{'class':<52} {'count':>6} {'worst ps':>9}  worst path")
    total = 0
    for label, entry in classes.items():
        total += entry["count"]
        if entry["count"]:
            print(f"{label:<52} {entry['count']:>6} {entry['worst']:>9.1f}  {entry['path'][0]} -> {entry['path'][1]}")
        else:
            print(f"{label:<52} {0:>6} {'none':>9}")
    print(f"{'all':<52} {total:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
