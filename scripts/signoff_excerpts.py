#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpts.py   Short excerpt of a make signoff run's sign-off output
# ----------------------------------------------------------------------------
"""Write the group lines, figures and verdict of each sign-off log of a
``make signoff`` run, and selected items of each configuration's report, to
one text file for a run record. Nothing is judged here: lines are copied as
the sign-off command wrote them, with the build folder's path shortened.

Usage: signoff_excerpts.py BUILD COMMIT -o FILE [--run LOG:NAME ...] [--what TEXT]
"""

import argparse
import json
import re
import sys
from pathlib import Path

RUNS = [("signoff-run", "parsley_dtlb"),
        ("signoff-run-eco", "parsley_dtlb_eco"),
        ("signoff-run-metal", "parsley_dtlb_metal"),
        ("signoff-run-1ghz", "parsley_dtlb_1ghz")]

# group -> item names to copy (None copies every item of the group)
ITEMS = {
    "slack": ["setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF"],
    "ir": None,
    "power": ["total"],
    "coverage": ["lines", "branches"],
    "mutants": None,
    "frozen": None,
    "goals": ["cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"],
    "electrical": ["slew/func/SS"],
}

GROUP_LINE = re.compile(r"^(PASS|FAIL|N/A|SKIP) |^figures:|^SIGNOFF")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path)
    parser.add_argument("commit")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--run", action="append", help="log stem and configuration name, LOG:NAME")
    parser.add_argument("--what", default="the release run: make signoff SIGNOFF_FLAGS=--record on a clean clone",
                        help="the run that wrote the logs")
    args = parser.parse_args()
    runs = [tuple(pair.split(":", 1)) for pair in args.run] if args.run else RUNS
    build = args.build.resolve()
    prefix = str(build) + "/"

    out = [f"Excerpts of the sign-off command's output in {args.what} of commit {args.commit}.",
           "Group lines, figures and verdict of each configuration, copied from build/signoff-logs/",
           "without change; the notes under each group are left out.",
           "Written by scripts/signoff_excerpts.py."]
    for log, _ in runs:
        path = build / "signoff-logs" / f"{log}.log"
        lines = [line for line in path.read_text().splitlines() if GROUP_LINE.match(line)]
        if not any(line.startswith("SIGNOFF") for line in lines):
            sys.exit(f"signoff_excerpts: {path} has no verdict line")
        out += ["", f"==== {log}"] + lines

    out += ["", "Selected items of each configuration's report.json "
                "(build/signoff/NAME/report.json), as written:"]
    for _, name in runs:
        report = json.loads((build / "signoff" / name / "report.json").read_text())
        out += ["", f"==== {name}: verdict {report['verdict']}"]
        for group, names in ITEMS.items():
            if group not in report["checks"]:
                sys.exit(f"signoff_excerpts: {name} has no group {group}")
            for item in report["checks"][group]["items"]:
                if names is None or item["name"] in names:
                    text = item["text"].replace(prefix, "build/")
                    text = text.split("; not ")[0].split("; see ")[0]
                    out.append(f"{group:10s} {item['name']:16s} {text}")

    args.output.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
