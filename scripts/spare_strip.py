#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_strip.py   Unused spare flops taken out for a paired proof
# ----------------------------------------------------------------------------
"""Copies a netlist without its unused spare flops.

Usage: spare_strip.py IN.v OUT.v

An unused spare flop has D on its cluster's tie net, and its QN drives only
the scan input of the next flop of its chain, through hold buffers, or the
buffer of a scan output. With scan_en held at 0 that
input is not read, so the flop has no partner and no effect in functional
mode. A proof that pairs registers by name would stop on it, so it is
removed and its output net is held at 0. A spare flop whose QN
drives anything else stops the step.
"""

import re
import sys


def main():
    text = open(sys.argv[1]).read()
    pattern = re.compile(r"^\s*SDFH\w+\s+(spare_(\d+)_flop)\s*\((.*?)\);\n", re.M | re.S)
    removed = 0
    for match in list(pattern.finditer(text)):
        name, cluster, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", body))
        if pins.get("D") != f"spare_{cluster}_low":
            continue
        output = pins.get("QN")
        text = text.replace(match.group(0), "", 1)
        removed += 1
        if output is None:
            continue
        pending, seen = [output], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pattern_use = rf"^\s*(\w+)\s+(\S+)\s*\(((?:(?!\);).)*?\.(\w+)\(\s*{re.escape(net)}\s*\).*?)\);"
            for block in re.finditer(pattern_use, text, re.M | re.S):
                master, instance, body, pin = block.groups()
                if pin in ("QN", "Y"):
                    continue
                if pin == "SI" or (pin == "A" and instance.startswith("scan_out_buffer_")):
                    continue
                if pin == "A" and re.match(r"(BUF|HB)", master):
                    pending += re.findall(r"\.Y\(\s*(.*?)\s*\)", body)
                    continue
                sys.exit(f"spare_strip: {name} reaches {instance} {pin} through {net}")
        text = text.replace("\nendmodule", f"\n  assign {output} = 1'b0;\nendmodule", 1)
    open(sys.argv[2], "w").write(text)
    print(f"spare_strip: {removed} unused spare flops taken out")


if __name__ == "__main__":
    main()
