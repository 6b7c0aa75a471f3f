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

Every signal that the change reads is found from the registers of the RTL,
and each find is checked, so that a netlist of another shape stops the step
instead of being edited wrongly. The APB terms are found by their function:
every net whose logic reads only the APB request, handshake and reset
registers is simulated on all 2^17 values of them, and a term is taken from a
net that equals it, or built on a spare NAND2 from two nets whose AND is its
complement. EDITED.v is the netlist after the edits; PROOF.v is the same
with the three spare flops renamed to the registers of the resynthesized RTL
(NAMES.txt), for the proof.
"""

import argparse
import functools
import math
import operator
import re
import sys

OUTPUTS = {"Y", "QN", "L", "H", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit("metal_edits: " + message)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

GATES = {"AND": (operator.and_, False), "NAND": (operator.and_, True), "OR": (operator.or_, False),
         "NOR": (operator.or_, True), "XOR": (operator.xor, False), "XNOR": (operator.xor, True)}


def majority(a, b, c):
    return (a & b) | (a & c) | (b & c)


OTHERS = {
    "INV":       [("Y", True, lambda pins: pins["A"])],
    "CKINVDC":   [("Y", True, lambda pins: pins["A"])],
    "BUF":       [("Y", False, lambda pins: pins["A"])],
    "HB1":       [("Y", False, lambda pins: pins["A"])],
    "HB2":       [("Y", False, lambda pins: pins["A"])],
    "HB3":       [("Y", False, lambda pins: pins["A"])],
    "HB4":       [("Y", False, lambda pins: pins["A"])],
    "TIEHI":     [("H", True, lambda pins: 0)],
    "TIELO":     [("L", False, lambda pins: 0)],
    "MAJ":       [("Y", False, lambda pins: majority(pins["A"], pins["B"], pins["C"]))],
    "MAJI":      [("Y", True, lambda pins: majority(pins["A"], pins["B"], pins["C"]))],
    "A2O1A1I":   [("Y", True, lambda pins: ((pins["A1"] & pins["A2"]) | pins["B"]) & pins["C"])],
    "A2O1A1O1I": [("Y", True, lambda pins: (((pins["A1"] & pins["A2"]) | pins["B"]) & pins["C"]) | pins["D"])],
    "O2A1O1I":   [("Y", True, lambda pins: ((pins["A1"] | pins["A2"]) & pins["B"]) | pins["C"])],
    "HA":        [("CON", True, lambda pins: pins["A"] & pins["B"]),
                  ("SN", True, lambda pins: pins["A"] ^ pins["B"])],
    "FA":        [("CON", True, lambda pins: majority(pins["A"], pins["B"], pins["CI"])),
                  ("SN", True, lambda pins: pins["A"] ^ pins["B"] ^ pins["CI"])],
}


def cell_function(master):
    """Outputs of a combinational ASAP7 cell as (pin, inverted, function of
    the input pins), or None for a register, clock gate or macro."""
    kind = re.sub(r"x[p\d].*$", "", master)
    compound = re.fullmatch(r"(AO|OA)(I?)(\d+)", kind)
    simple = re.fullmatch(r"(N?AND|N?OR|XN?OR)(\d)", kind)
    if compound:
        inner, outer = (operator.and_, operator.or_) if compound.group(1) == "AO" else (operator.or_, operator.and_)
        sizes = [int(digit) for digit in compound.group(3)]

        # a group of one input is named A or A1, as the kind has it
        def output(pins):
            groups = [[pins[f"{letter}{number}"] if f"{letter}{number}" in pins else pins[letter]
                       for number in range(1, size + 1)] for letter, size in zip("ABC", sizes)]
            return functools.reduce(outer, [functools.reduce(inner, group) for group in groups])
        return [("Y", compound.group(2) == "I", output)]
    if simple:
        join, inverted = GATES[simple.group(1)]
        inputs = "ABCDE"[:int(simple.group(2))]
        return [("Y", inverted, lambda pins: functools.reduce(join, [pins[pin] for pin in inputs]))]
    return OTHERS.get(kind)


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
        self.driver, self.readers = {}, {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.readers.setdefault(net, []).append(name)

    def master(self, name):
        if name not in self.cells:
            fail(f"no cell {name}")
        return self.cells[name][0]

    def pin(self, name, pin):
        master, pins = self.cells.get(name, (None, {}))
        if pin not in pins:
            fail(f"{name} has no pin {pin}")
        return pins[pin]

    def register(self, base):
        """The flop of an RTL register, whatever its kind suffix."""
        for name in self.cells:
            if name.split("$")[0] == base:
                return name
        fail(f"no register {base}")

    def simulate(self, registers):
        """Every net whose logic reads only these registers and ties, on all
        their values at once: bit k of a value is the net at word k. Returns
        the values and each register's own column."""
        ones = (1 << (1 << len(registers))) - 1
        values, columns = {}, {}
        for index, register in enumerate(registers):
            half = 1 << index
            columns[register] = (((1 << half) - 1) << half) * (ones // ((1 << 2 * half) - 1))
            for pin, net in self.cells[self.register(register)][1].items():
                if pin == "QN":
                    values[net] = ones ^ columns[register]
                elif pin == "Q":
                    values[net] = columns[register]
        pending = [name for name, (master, _) in self.cells.items() if master.startswith("TIE")]
        pending += [reader for net in values for reader in self.readers.get(net, [])]
        while pending:
            name = pending.pop()
            master, pins = self.cells[name]
            outputs = cell_function(master)
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS}
            if outputs is None or any(net not in values for net in inputs.values()):
                continue
            known = {pin: values[net] for pin, net in inputs.items()}
            for pin, inverted, function in outputs:
                if pin not in pins or pins[pin] in values:
                    continue
                try:
                    value = function(known)
                except KeyError:
                    continue
                values[pins[pin]] = value ^ ones if inverted else value
                pending += self.readers.get(pins[pin], [])
        return values, columns, ones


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
        if any(name == spare for spare, _, _ in used):
            fail(f"{name} is taken twice, the second time for {label}")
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

    # Each register is a free input here, so a net that equals a term only in
    # the states that the handshake can reach is not taken.
    apb = [f"u_apb.req_addr[{bit}]" for bit in range(10)] + [
        "u_apb.req_write", "u_apb.u_regs.u_req_sync.stage2", "u_apb.u_regs.ack", "u_apb.u_regs.maint_req_valid",
        "u_apb.u_regs.busy_reset", "u_apb.u_regs.reset_owed", "rst"]
    values, column, ones = netlist.simulate(apb)

    def address(value):
        word = ones
        for bit in range(10):
            word &= column[f"u_apb.req_addr[{bit}]"] ^ (0 if value >> bit & 1 else ones)
        return word

    # start of a transfer, as in the RTL
    start = column["u_apb.u_regs.u_req_sync.stage2"] & ~(
        column["u_apb.u_regs.ack"] | column["u_apb.u_regs.maint_req_valid"]
        | column["u_apb.u_regs.busy_reset"] | column["u_apb.u_regs.reset_owed"]) & ones
    ctrl_write = start & column["u_apb.req_write"] & address(0x001)
    wanted = {
        "ctrl_write":    ctrl_write,
        "ctrl_hold":     ones ^ ctrl_write,
        "read_start_n":  ones ^ (start & ~column["u_apb.req_write"] & ones),
        "ctrl_select_n": ones ^ address(0x001),
        "id_select_n":   ones ^ address(0x000),
        "reset_n":       ones ^ column["rst"],
    }

    # nets that may carry a term
    offered = {}
    for net, value in values.items():
        driver = netlist.driver.get(net)
        if driver and driver in places and not driver.startswith("spare_") and 0 < value < ones:
            offered.setdefault(value, []).append(net)

    capture = {}
    for bit in (0, 1, 4):
        register = f"u_apb.u_regs.ack_rdata[{bit}]$_DFFE_PP_"
        capture[bit] = netlist.pin(register, "D")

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
        for anchor in anchors:
            if anchor not in places:
                fail(f"no cell {anchor} in the DEF")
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

    def distance(net, cluster):
        return math.dist(places[netlist.driver[net]], clusters[cluster])

    terms = {}

    def term(label, cluster):
        """A net of the wanted function for this cluster: the nearest net that
        carries it within REPEAT, else a spare NAND2 of two such nets whose
        AND is its complement, else the nearest net with a repeater."""
        if (label, cluster) in terms:
            return terms[label, cluster]
        found = sorted(offered.get(wanted[label], []), key=lambda net: distance(net, cluster))
        if found and distance(found[0], cluster) <= REPEAT:
            net = found[0]
            driver = netlist.driver[net]
            report.append(f"term {label:<14} {net} of {driver} ({netlist.master(driver)}), "
                          f"{distance(net, cluster):.1f} um from cluster {cluster}")
        else:
            complement = ones ^ wanted[label]
            halves = [(value, net) for value, nets in offered.items() if value & complement == complement
                      for net in nets if distance(net, cluster) <= REPEAT]
            pairs = [(first != second, distance(first, cluster) + distance(second, cluster), first, second)
                     for index, (value, first) in enumerate(halves)
                     for other, second in halves[index:] if value & other == complement]
            free = [kind for kind in ("nand2_0", "nand2_1")
                    if f"spare_{cluster}_{kind}" not in {name for name, _, _ in used}]
            if pairs and free:
                _, _, first, second = min(pairs)
                net = gate(cluster, free[0], {"A": first, "B": second}, label)
                report.append(f"term {label:<14} built on spare_{cluster}_{free[0]} from {first} and {second}")
            elif found:
                driver = netlist.driver[found[0]]
                repeater = nearest_cell("buf4", driver)
                net = gate(repeater, "buf4", {"A": found[0]}, label)
                report.append(f"term {label:<14} {found[0]} of {driver} ({netlist.master(driver)}), "
                              f"{distance(found[0], cluster):.1f} um from cluster {cluster}, repeated")
            else:
                fail(f"no net carries {label}, and no two nets within {REPEAT:.0f} um of cluster {cluster} "
                     f"give it through a NAND2")
        terms[label, cluster] = net
        return net

    # ------------------------------------------------------------------------
    # CTRL bit 4, its read-back
    # ------------------------------------------------------------------------

    ctrl = nearest("u_apb.u_regs.ctrl_dirty_enable$_SDFFE_PP0P_", "u_apb.u_regs.ack_rdata[4]$_DFFE_PP_")
    flop = f"spare_{ctrl}_flop"
    bypass_low = netlist.pin(flop, "QN")
    write_data = netlist.pin("u_apb.req_wdata[4]$_DFFE_PP_", "QN")
    write, hold = term("ctrl_write", ctrl), term("ctrl_hold", ctrl)
    not_next = gate(ctrl, "ao22", {"A1": write, "A2": write_data, "B1": hold, "B2": bypass_low}, "ctrl4_next_n")
    reset = gate(ctrl, "inv4", {"A": term("reset_n", ctrl)}, "reset")
    next_value = gate(ctrl, "nor2_0", {"A": not_next, "B": reset}, "ctrl4_next")
    edits.append(("connect", flop, "D", next_value))
    used.append((flop, netlist.master(flop), "ctrl_ptt_store_bypass"))
    bypass_far = gate(ctrl, "buf4", {"A": bypass_low}, "bypass_n")
    bypass = gate(ctrl, "inv2_0", {"A": bypass_low}, "bypass")
    read_ctrl = gate(ctrl, "nor2_1", {"A": term("ctrl_select_n", ctrl), "B": term("read_start_n", ctrl)}, "ctrl_read")
    read_n = gate(ctrl, "aoi22", {"A1": capture[4], "A2": capture[4], "B1": read_ctrl, "B2": bypass}, "rdata4_n")
    read_4 = gate(ctrl, "inv2_1", {"A": read_n}, "rdata4")
    edits.append(("connect", "u_apb.u_regs.ack_rdata[4]$_DFFE_PP_", "D", read_4))

    # ------------------------------------------------------------------------
    # ID 0x5044_0002
    # ------------------------------------------------------------------------

    ident = nearest("u_apb.u_regs.ack_rdata[0]$_DFFE_PP_", "u_apb.u_regs.ack_rdata[1]$_DFFE_PP_")
    read_id = gate(ident, "nor2_0", {"A": term("id_select_n", ident), "B": term("read_start_n", ident)}, "id_read")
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
