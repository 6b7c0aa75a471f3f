#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_inline.py   One self-contained SDC from a grade's entry file
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# An entry file reads its body by this line alone.
SOURCE_LINE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")


def inline(entry):
    lines = []
    for line in entry.read_text().splitlines():
        match = SOURCE_LINE.match(line)
        if match:
            body = entry.parent / match.group(1)
            if not body.is_file():
                sys.exit(f"sdc_inline: {entry} reads {body}, which does not exist")
            lines.extend(inline(body))
        elif "[info script]" in line:
            sys.exit(f"sdc_inline: {entry} uses [info script] in a line that is not a body's source")
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a grade's entry SDC with its body in place")
    parser.add_argument("entry", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    args.output.write_text("\n".join(inline(args.entry)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
