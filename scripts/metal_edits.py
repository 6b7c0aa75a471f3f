#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_edits.py   Metal-only change of the ECO revision on spares
# ----------------------------------------------------------------------------
"""Writes the netlist edits of the metal revision (CTRL bit 4, the PTT store
bypass of both pipes and ID 0x5044_0002) on the spare cells of the routed ECO
revision.

Usage: metal_edits.py --netlist ECO.v --def ECO.def --edits EDITS.txt
                      --edited EDITED.v --proof PROOF.v --names NAMES.txt
                      --used USED.txt --report REPORT.txt

Every signal that the change reads is found from the registers of the RTL
and the gates that drive them, and each find is checked, so that a netlist of
another shape stops the step instead of being edited wrongly. EDITED.v is the
netlist after the edits; PROOF.v is the same with the three spare flops
renamed to the registers of the resynthesized RTL (NAMES.txt), for the proof.
"""

import argparse
import math
import re
import sys

OUTPUTS = {"Y", "QN", "L", "H", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit("metal_edits: " + message)


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);"
        for match in re.finditer(pattern, self.text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", body, re.S)}
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name

    def master(self, name):
        if name not in self.cells:
            fail(f"no cell {name}")
        return self.cells[name][0]

    def pin(self, name, pin):
        master, pins = self.cells.get(name, (None, {}))
        if pin not in pins:
            fail(f"{name} has no pin {pin}")
        return pins[pin]

    def driven_by(self, net, kind):
        name = self.driver.get(net)
        if name is None or not self.master(name).startswith(kind):
            fail(f"net {net} is driven by {name} ({self.master(name) if name else 'nothing'}), not {kind}")
        return name


def positions(path):
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", open(path).read(), re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


def main():
    parser = argparse.ArgumentParser()
    for option in ("netlist", "def", "edits", "edited", "proof", "names", "used", "report"):
        parser.add_argument("--" + option, required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places = positions(getattr(args, "def"))
    edits, report, used = [], [], []
    counter = [0]

    def new_net(label):
        counter[0] += 1
        name = f"metal_net_{counter[0]}_{label}"
        edits.append(("net", name))
        return name

    def gate(cluster, kind, connections, label):
        """Connects a spare's inputs and gives its output a new net."""
        name = f"spare_{cluster}_{kind}"
        master = netlist.master(name)
        output = new_net(label)
        for pin, net in connections.items():
            edits.append(("connect", name, pin, net))
        out_pin = "Y"
        edits.append(("connect", name, out_pin, output))
        used.append((name, master, label))
        return output

    # ------------------------------------------------------------------------
    # Signals of the APB registers
    # ------------------------------------------------------------------------

    dirty = "u_apb.u_regs.ctrl_dirty_enable$_SDFFE_PP0P_"
    dirty_gate = netlist.driven_by(netlist.pin(dirty, "D"), "AO33")
    reset_low = netlist.pin(dirty_gate, "A1")
    if netlist.pin(dirty_gate, "B1") != reset_low:
        fail(f"{dirty_gate} does not take the reset on A1 and B1")
    hold = netlist.pin(dirty_gate, "A2")
    write = netlist.pin(dirty_gate, "B2")

    write_gate = netlist.driven_by(write, "AND3")
    request_write = netlist.pin("u_apb.req_write$_DFFE_PP_", "QN")
    select_low = select_high = start_write = None
    for pin in ("A", "B", "C"):
        net = netlist.pin(write_gate, pin)
        source = netlist.driver.get(net)
        source_pins = netlist.cells[source][1] if source else {}
        if source and netlist.master(source).startswith("NOR2") and request_write in source_pins.values():
            start_write = net
        elif source and netlist.pin("u_apb.req_addr[1]$_DFFE_PP_", "QN") in source_pins.values():
            select_low = net
        else:
            select_high = net
    if None in (select_low, select_high, start_write):
        fail(f"{write_gate} does not read the CTRL address terms and the write start")
    low_gate = netlist.driven_by(select_low, "AND3")
    upper_zero = None
    for pin in ("A", "B", "C"):
        net = netlist.pin(low_gate, pin)
        source = netlist.driver.get(net)
        if source and netlist.master(source).startswith("AND2"):
            tops = {netlist.pin(source, "A"), netlist.pin(source, "B")}
            if tops == {netlist.pin("u_apb.req_addr[8]$_DFFE_PP_", "QN"), netlist.pin("u_apb.req_addr[9]$_DFFE_PP_", "QN")}:
                upper_zero = net
    if upper_zero is None:
        fail(f"{low_gate} has no term of address bits 9 and 8 at 0")

    # the hold term of each read-data register is the complement of the read start
    capture = {}
    for bit in (0, 1, 4):
        register = f"u_apb.u_regs.ack_rdata[{bit}]$_DFFE_PP_"
        capture[bit] = netlist.pin(register, "D")
    read_gate = netlist.driven_by(capture[4], "AO21")
    no_read = netlist.pin(read_gate, "A2")
    if netlist.driver.get(netlist.pin(read_gate, "A1")) is None:
        fail(f"{read_gate} has no hold term")

    # ------------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------------

    clusters = {}
    for name, place in places.items():
        match = re.fullmatch(r"spare_(\d+)_flop", name)
        if match:
            clusters[match.group(1)] = place
    if not clusters:
        fail("no spare clusters in the DEF")
    taken = set()

    def nearest(*anchors):
        points = [places[anchor] for anchor in anchors]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = min((cluster for cluster in clusters if cluster not in taken),
                   key=lambda cluster: math.dist(clusters[cluster], middle))
        taken.add(best)
        report.append(f"cluster {best:>3} at {clusters[best][0]:7.2f} {clusters[best][1]:7.2f} "
                      f"for {', '.join(anchors)}")
        return best

    def nearest_cell(kind, anchor):
        """The nearest cluster whose cell of this kind is still free."""
        taken_cells = {name for name, _, _ in used}
        free = [cluster for cluster in clusters if f"spare_{cluster}_{kind}" not in taken_cells]
        best = min(free, key=lambda cluster: math.dist(clusters[cluster], places[anchor]))
        report.append(f"cluster {best:>3} at {clusters[best][0]:7.2f} {clusters[best][1]:7.2f} "
                      f"for a {kind} beside {anchor}")
        return best

    # A net that gains a load more than REPEAT um away from its driver gets
    # a spare buffer beside the driver, or its slew breaks the limit.
    REPEAT = 30.0

    # ------------------------------------------------------------------------
    # CTRL bit 4, its read-back
    # ------------------------------------------------------------------------

    ctrl = nearest(dirty, "u_apb.u_regs.ack_rdata[4]$_DFFE_PP_")
    flop = f"spare_{ctrl}_flop"
    bypass_low = netlist.pin(flop, "QN")
    write_data = netlist.pin("u_apb.req_wdata[4]$_DFFE_PP_", "QN")
    not_next = gate(ctrl, "ao22", {"A1": write, "A2": write_data, "B1": hold, "B2": bypass_low}, "ctrl4_next_n")
    reset = gate(ctrl, "inv4", {"A": reset_low}, "reset")
    next_value = gate(ctrl, "nor2_0", {"A": not_next, "B": reset}, "ctrl4_next")
    edits.append(("connect", flop, "D", next_value))
    used.append((flop, netlist.master(flop), "ctrl_ptt_store_bypass"))
    bypass_far = gate(ctrl, "buf4", {"A": bypass_low}, "bypass_n")
    bypass = gate(ctrl, "inv2_0", {"A": bypass_low}, "bypass")
    not_ctrl = gate(ctrl, "nand2_0", {"A": select_low, "B": select_high}, "ctrl_select_n")
    read_ctrl = gate(ctrl, "nor2_1", {"A": not_ctrl, "B": no_read}, "ctrl_read")
    read_n = gate(ctrl, "aoi22", {"A1": capture[4], "A2": capture[4], "B1": read_ctrl, "B2": bypass}, "rdata4_n")
    read_4 = gate(ctrl, "inv2_1", {"A": read_n}, "rdata4")
    edits.append(("connect", "u_apb.u_regs.ack_rdata[4]$_DFFE_PP_", "D", read_4))

    # ------------------------------------------------------------------------
    # ID 0x5044_0002
    # ------------------------------------------------------------------------

    ident = nearest("u_apb.u_regs.ack_rdata[0]$_DFFE_PP_", "u_apb.u_regs.ack_rdata[1]$_DFFE_PP_")
    low_bits = gate(ident, "nand2_0", {"A": netlist.pin("u_apb.req_addr[0]$_DFFE_PP_", "QN"),
                                       "B": netlist.pin("u_apb.req_addr[1]$_DFFE_PP_", "QN")}, "addr_low_n")
    high_bits = gate(ident, "nand2_1", {"A": upper_zero, "B": select_high}, "addr_high_n")
    select_id = gate(ident, "nor2_0", {"A": low_bits, "B": high_bits}, "id_select")
    read_start = gate(ident, "inv2_0", {"A": no_read}, "read_start")
    read_id = gate(ident, "ao22", {"A1": select_id, "A2": read_start}, "id_read")
    old_0 = gate(ident, "inv2_1", {"A": capture[0]}, "rdata0_n")
    read_0 = gate(ident, "nor2_1", {"A": old_0, "B": read_id}, "rdata0")
    edits.append(("connect", "u_apb.u_regs.ack_rdata[0]$_DFFE_PP_", "D", read_0))
    read_1n = gate(ident, "aoi22", {"A1": capture[1], "A2": capture[1], "B1": read_id, "B2": read_id}, "rdata1_n")
    read_1 = gate(ident, "inv4", {"A": read_1n}, "rdata1")
    edits.append(("connect", "u_apb.u_regs.ack_rdata[1]$_DFFE_PP_", "D", read_1))

    # ------------------------------------------------------------------------
    # Store bypass of each pipe
    # ------------------------------------------------------------------------

    names = [(flop, "u_apb.u_regs.ctrl_ptt_store_bypass$_SDFFE_PP0P_")]
    for pipe in (0, 1):
        hit = f"u_pipe{pipe}.s2_ptt_hit$_SDFF_PP0_"
        refill = f"u_pipe{pipe}.s4_refill$_SDFF_PP0_"
        store = f"u_pipe{pipe}.s1_store$_DFFE_PP_"
        cluster = nearest(hit, hit, refill)
        stage = f"spare_{cluster}_flop"
        store_low = netlist.pin(store, "QN")
        if math.dist(places[store], clusters[cluster]) > REPEAT:
            repeater = nearest_cell("buf4", store)
            store_low = gate(repeater, "buf4", {"A": store_low}, f"pipe{pipe}_store_n")
        bypassed = gate(cluster, "nor2_0", {"A": store_low, "B": bypass_far}, f"pipe{pipe}_bypassed")
        edits.append(("connect", stage, "D", bypassed))
        used.append((stage, netlist.master(stage), f"u_pipe{pipe}.s2_bypassed"))
        hit_n = gate(cluster, "inv2_0", {"A": netlist.pin(hit, "D")}, f"pipe{pipe}_hit_n")
        new_hit = gate(cluster, "nor2_1", {"A": hit_n, "B": bypassed}, f"pipe{pipe}_hit")
        edits.append(("connect", hit, "D", new_hit))
        new_refill = gate(cluster, "ao22", {"A1": netlist.pin(refill, "D"), "A2": netlist.pin(stage, "QN")},
                          f"pipe{pipe}_refill")
        edits.append(("connect", refill, "D", new_refill))
        names.append((stage, f"u_pipe{pipe}.s2_bypassed$_SDFF_PP0_"))

    # ------------------------------------------------------------------------
    # Edited netlists
    # ------------------------------------------------------------------------

    text = netlist.text
    new_nets = [edit[1] for edit in edits if edit[0] == "net"]
    declaration = "".join(f" wire {net};\n" for net in new_nets)
    text = re.sub(r"(^\s*wire\s)", declaration.replace("\\", "\\\\") + r"\1", text, count=1, flags=re.M)
    for edit in edits:
        if edit[0] != "connect":
            continue
        _, name, pin, net = edit
        escaped = re.escape("\\" + name) if not re.fullmatch(r"\w+", name) else re.escape(name)
        pattern = rf"(\s{escaped}\s*\((?:(?!\);).)*?\.{pin}\()\s*[^()]*?\s*(\))"
        text, count = re.subn(pattern, lambda match: match.group(1) + net + match.group(2), text, count=1, flags=re.S)
        if count != 1:
            # an open output is not written, so it is added
            opening = rf"(\s{escaped}\s*\()"
            text, count = re.subn(opening, lambda match: match.group(1) + f".{pin}({net}),\n    ", text, count=1)
            if count != 1:
                fail(f"cell {name} not found in the netlist")
    open(args.edited, "w").write(text)

    proof = text
    for spare, register in names:
        proof, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s)", lambda match: "\\" + register + " ", proof, count=1)
        if count != 1:
            fail(f"spare flop {spare} not found for renaming")
    open(args.proof, "w").write(proof)

    with open(args.names, "w") as channel:
        channel.write("# spare flop of the layout, register of the resynthesized RTL\n")
        for spare, register in names:
            channel.write(f"{spare}  {register}\n")
    with open(args.edits, "w") as channel:
        for edit in edits:
            channel.write(" ".join(edit) + "\n")
    with open(args.used, "w") as channel:
        channel.write("# spare cell, master, function in the change\n")
        for name, master, label in used:
            channel.write(f"{name}  {master}  {label}\n")
    kinds = {}
    for _, master, _ in used:
        kind = master.split("_")[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    report.append(f"spares used  {len(used)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    report.append(f"nets added   {len(new_nets)}")
    report.append(f"pins moved   {sum(1 for edit in edits if edit[0] == 'connect')}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
