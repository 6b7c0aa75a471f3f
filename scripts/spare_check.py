#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py   Spare cells of a layout against their plan
# ----------------------------------------------------------------------------
"""Checks the spare cells of a routed DEF.

Usage: spare_check.py --placed PLACED.def --final FINAL.def --chains CHAINS.txt
                      [--used USED.txt] [--report FILE]

Every spare_* cell of the placed DEF must stand in the final DEF with the same
master, place, orientation and FIRM status (FIXED in a DEF, which has no
FIRM). A spare flop must take its clock
from the clk port through buffers alone, its SE from scan_en through buffers,
and lie on a clk chain. Every other spare input must be on its cluster's tie
cell, unless USED lists the cell as used by a change.
"""

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "L", "H", "GCLK", "CON", "SN"}


def components(text):
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    pattern = r"-\s+(\S+)\s+(\S+)(.*?);"
    for match in re.finditer(pattern, section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        status, x, y, orient = place.groups() if place else ("UNPLACED", "", "", "")
        cells[name.replace("\\", "")] = (master, status, x, y, orient)
    return cells


def nets(text):
    pins_of = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", section, re.M | re.S):
        name, body = match.groups()
        head = body.split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        pins_of[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return pins_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--used", default=None)
    parser.add_argument("--report", default=None)
    args = parser.parse_args()

    placed = components(open(args.placed).read())
    final_text = open(args.final).read()
    final = components(final_text)
    net_pins = nets(final_text)
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}

    faults = []
    spares = sorted(name for name in placed if name.startswith("spare_"))
    if not spares:
        faults.append("no spare cells in " + args.placed)

    # placement kept
    for name in spares:
        if name not in final:
            faults.append(f"{name}: missing from the final layout")
            continue
        before, after = placed[name], final[name]
        if before[0] != after[0]:
            faults.append(f"{name}: master {before[0]} became {after[0]}")
        if before[2:] != after[2:]:
            faults.append(f"{name}: moved from {before[2:]} to {after[2:]}")
        if after[1] not in ("FIRM", "FIXED"):
            faults.append(f"{name}: status {after[1]}, not FIRM")
    extra = sorted(name for name in final if name.startswith("spare_") and name not in placed)
    faults += [f"{name}: not in the placed layout" for name in extra]

    # connections
    net_of = {}
    drivers = {}
    for net, pins in net_pins.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in OUTPUTS:
                drivers.setdefault(net, []).append((inst, pin))

    def trace(net, port):
        """Follows buffers from a net back to a port."""
        path = []
        for _ in range(40):
            sources = drivers.get(net, [])
            ports = [pin for inst, pin in sources if inst == "PIN"]
            if port in ports:
                return path
            cells = [(inst, pin) for inst, pin in sources if inst != "PIN"]
            if len(cells) != 1:
                return None
            inst, pin = cells[0]
            master = final.get(inst, ("",))[0]
            if not master.startswith("BUF"):
                return None
            path.append(master)
            net = net_of.get((inst, "A"))
            if net is None:
                return None
        return None

    kinds = {}
    for name in spares:
        if name not in final:
            continue
        master = final[name][0]
        kind = master.split("_")[0]
        kinds[kind] = kinds.get(kind, 0) + 1
        cluster = name.split("_")[1]
        tie = f"spare_{cluster}_low"
        pins = [pin for (inst, pin) in net_of if inst == name]
        if master.startswith("SDFH"):
            clock = net_of.get((name, "CLK"))
            if clock is None or trace(clock, "clk") is None:
                faults.append(f"{name}: clock not from clk through buffers alone")
            enable = net_of.get((name, "SE"))
            if enable is None or trace(enable, "scan_en") is None:
                faults.append(f"{name}: SE not from scan_en")
            if name not in used and net_of.get((name, "D")) != tie:
                faults.append(f"{name}: D not on {tie}")
        elif not master.startswith("TIE") and name not in used:
            for pin in pins:
                if pin in OUTPUTS:
                    if net_of.get((name, pin)) is not None and len(net_pins[net_of[(name, pin)]]) > 1:
                        faults.append(f"{name}: output {pin} has loads")
                elif net_of.get((name, pin)) != tie:
                    faults.append(f"{name}: input {pin} not on {tie}")

    # chains
    chain_of = {}
    chain_clock = {}
    current = None
    for line in open(args.chains):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = words[1]
            chain_clock[current] = words[2]
        elif current is not None:
            chain_of[words[0]] = current
    for name in spares:
        if final.get(name, ("",))[0].startswith("SDFH"):
            chain = chain_of.get(name)
            if chain is None:
                faults.append(f"{name}: on no scan chain")
            elif chain_clock[chain] != "clk":
                faults.append(f"{name}: on chain {chain} of {chain_clock[chain]}")

    lines = [f"spare cells  {len(spares)}"]
    lines += [f"  {kind:<10} {count}" for kind, count in sorted(kinds.items())]
    lines += [f"used         {len(used)}"]
    lines += [f"MISS {fault}" for fault in faults]
    verdict = "PASS" if not faults else "FAIL"
    lines.append(f"spare_check: {verdict} {args.final}: {len(spares)} spares, {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text if faults else "\n".join(lines[:1] + lines[-1:]) + "\n")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
