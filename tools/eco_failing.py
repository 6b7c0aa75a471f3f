#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_failing.py   Endpoints that the checker's report names as differing
# ----------------------------------------------------------------------------
# eco_failing.py REPORT.json [KNOWN.txt]
# Prints one endpoint a line, as the ECO edit step reads them ('instance pin'
# or 'port NAME'), joined with those already known. A report that names no
# differing point is an error, since the step calls this only after a miss.

import json
import re
import sys


def main():
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    found = set()
    for point in failing:
        name = point["candidate"]
        if name.endswith(":data"):
            found.add((name[:-len(":data")], "D"))
        elif "." in name.split("[")[0]:
            found.add(tuple(name.rsplit(".", 1)))
        else:
            found.add(("port", name))
    # where the diagnosis lists nothing, the verdict's reason names the point
    for name in re.findall(r"(\S+):data differs", report.get("why") or ""):
        found.add((name, "D"))
    known = set()
    if len(sys.argv) > 2:
        with open(sys.argv[2]) as stream:
            known = {tuple(line.split()[:2]) for line in stream if line.strip()}
    if not found:
        sys.exit(f"eco_failing: the report names no differing point ({report.get('verdict')}: {report.get('why', '')[:200]})")
    for instance, pin in sorted(found | known):
        print(instance, pin)
    sys.stderr.write(f"eco_failing: {len(failing)} points differ, {len(found - known)} of them new\n")


if __name__ == "__main__":
    main()
