#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_route.py   Splice routed nets into a DEF and compare
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter

WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRING_PLUS   = {"SHAPE", "MASK", "STYLE", "RECT", "POLYGON", "VIA"}
ORIENTS       = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        self.units = 1000
        self.header = Counter()
        self.sections = {}
        self.lines = {}
        self.declared = {}
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        section = words[0]
                        self.sections[section] = {}
                        self.lines[section] = Counter()
                        self.declared[section] = int(words[1])
                    elif words[0] == "PROPERTYDEFINITIONS":
                        section = words[0]
                        self.sections[section] = {}
                        self.lines[section] = Counter()
                    else:
                        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                            self.units = int(words[3])
                        self.header[" ".join(words)] += 1
                    continue
                if words[:2] == ["END", section]:
                    section = None
                    continue
                if not statement and words[0] != "-":
                    self.lines[section][" ".join(words)] += 1
                    continue
                statement.append(line)
                if words[-1] == ";" or line.rstrip().endswith(";"):
                    self._add(section, statement)
                    statement = []

    def _add(self, section, statement):
        tokens = " ".join(statement).split()
        name = tokens[1]
        if section not in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS",
                           "NONDEFAULTRULES", "REGIONS", "GROUPS"):
            name = " ".join(tokens)
        key = name
        count = 1
        while key in self.sections[section]:
            count += 1
            key = f"{name}#{count}"
        self.sections[section][key] = statement

    def nets(self):
        return self.sections.get("NETS", {})


def split_net(tokens):
    """Tokens of a net statement, as (other tokens, wiring tokens)."""
    other, wiring = [], []
    index = 0
    in_wiring = False
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+":
            if following in WIRING_STATUS:
                in_wiring = True
            elif following not in WIRING_PLUS:
                in_wiring = False
        (wiring if in_wiring else other).append(token)
        index += 1
    if other and other[-1] == ";":
        other.pop()
    if wiring and wiring[-1] == ";":
        wiring.pop()
    return other, wiring


def wiring_elements(tokens, special):
    """Wiring as a list of plain shapes: segments, vias and patches."""
    elements = []
    status = layer = width = None
    attributes = ()
    previous = None
    index = 0

    def point(at):
        close = tokens.index(")", at)
        values = tokens[at + 1:close]
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = values[2] if len(values) > 2 else ""
        return (x, y, extension), close + 1

    def new_path(at):
        nonlocal layer, width, attributes, previous
        layer = tokens[at]
        at += 1
        width = None
        if special and at < len(tokens) and tokens[at].lstrip("-").isdigit():
            width = tokens[at]
            at += 1
        attributes = ()
        previous = None
        return at

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRING_STATUS:
            status = tokens[index + 1]
            index = new_path(index + 2)
        elif token == "NEW":
            index = new_path(index + 1)
        elif token == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            attributes += (tokens[index + 1], tokens[index + 2])
            index += 3
        elif token == "TAPER":
            attributes += (token,)
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            attributes += (token, tokens[index + 1])
            index += 2
        elif token == "(":
            current, index = point(index)
            if previous is not None:
                ends = sorted([previous, current])
                elements.append(("segment", status, layer, width, attributes, *ends))
            previous = current
        elif token == "RECT" and tokens[index + 1] == "(":
            close = tokens.index(")", index + 1)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            x, y = previous[0], previous[1]
            elements.append(("patch", status, layer, attributes, x + dx1, y + dy1, x + dx2, y + dy2))
            index = close + 1
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            close = index + 3
            while close < len(tokens) and tokens[close] != "+" and tokens[close] != "NEW":
                close += 1
            elements.append(("shape", status, tokens[index + 1], tuple(tokens[index + 2:close])))
            index = close
        elif token == "+" and tokens[index + 1] == "VIA":
            close = index + 3
            while close < len(tokens) and tokens[close] != "+" and tokens[close] != "NEW":
                close += 1
            elements.append(("via", status, tuple(tokens[index + 2:close])))
            index = close
        elif token == "VIRTUAL":
            current, index = point(index + 1)
            previous = current
        else:
            via = [token]
            index += 1
            while index < len(tokens) and (tokens[index] in ORIENTS or tokens[index] == "DO"):
                if tokens[index] == "DO":
                    via += tokens[index:index + 7]
                    index += 7
                else:
                    via.append(tokens[index])
                    index += 1
            elements.append(("via", status, tuple(via), previous[0], previous[1]))
    return elements


def net_form(statement, special=False):
    tokens = " ".join(statement).split()
    other, wiring = split_net(tokens)
    return " ".join(other), sorted(map(repr, wiring_elements(wiring, special)))


def wire_length(statement, units):
    _, wiring = split_net(" ".join(statement).split())
    total = 0
    vias = 0
    for element in wiring_elements(wiring, False):
        if element[0] == "segment":
            (x1, y1, _), (x2, y2, _) = element[5], element[6]
            total += abs(x2 - x1) + abs(y2 - y1)
        elif element[0] == "via":
            vias += 1
    return total / units, vias


def is_clock(statement):
    other, _ = split_net(" ".join(statement).split())
    return any(other[index:index + 3] == ["+", "USE", "CLOCK"] for index in range(len(other)))


def pin_count(statement):
    other, _ = split_net(" ".join(statement).split())
    return sum(1 for token in other if token == "(")


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    return names


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def wiring_start(lines):
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0] == "+" and words[1] in WIRING_STATUS:
            return number
    return None


def splice(arguments):
    names = set(read_names(arguments.nets))
    routed_def = Def(arguments.routed)
    routed = routed_def.nets()
    missing = sorted(name for name in names if name not in routed)
    if missing:
        sys.exit(f"metal_route: not in {arguments.routed}: {' '.join(missing)}")

    # The router uses the library's own vias, so a via that the routed
    # DEF defines and the input does not would be lost in the splice.
    defined = set(Def(arguments.input).sections.get("VIAS", {}))
    created = set(routed_def.sections.get("VIAS", {})) - defined
    used = set()
    for name in names:
        _, wiring = split_net(" ".join(routed[name]).split())
        used.update(element[2][0] for element in wiring_elements(wiring, False) if element[0] == "via")
    if used & created:
        sys.exit(f"metal_route: vias not defined in {arguments.input}: {' '.join(sorted(used & created))}")

    replaced = 0
    section = None
    statement = []
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if section is None and words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            if section != "NETS" or (not statement and words[:1] != ["-"]):
                target.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = statement[0].split()[1]
            if name in names:
                statement = replace_wiring(statement, routed[name])
                replaced += 1
            target.writelines(statement)
            statement = []
    if replaced != len(names):
        sys.exit(f"metal_route: {replaced} of {len(names)} listed nets found in {arguments.input}")
    print(f"metal_route: wiring of {replaced} nets spliced into {arguments.output}")


def replace_wiring(statement, routed):
    start = wiring_start(statement)
    head = statement if start is None else statement[:start]
    head = list(head)
    last = head[-1].rstrip("\n").rstrip()
    if start is None:
        last = last[:-1].rstrip()
    head[-1] = last + "\n"
    routed_start = wiring_start(routed)
    if routed_start is None:
        head[-1] = last + " ;\n"
        return head
    wiring = routed[routed_start:]
    if net_form(head + wiring)[0] != net_form(statement)[0]:
        sys.exit(f"metal_route: options of {statement[0].split()[1]} would change in the splice")
    return head + wiring


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

def compare(arguments):
    names = read_names(arguments.nets) if arguments.nets else []
    listed = set(names)
    before = Def(arguments.input)
    after = Def(arguments.output)
    faults = []
    lines = []

    def emit(text=""):
        lines.append(text)

    emit(f"input   {arguments.input}")
    emit(f"output  {arguments.output}")
    emit()

    # sections other than the nets
    nets_differing = []
    emit("Section            Input    Output   Differing")
    if before.header != after.header:
        changed = (before.header - after.header) + (after.header - before.header)
        faults.append(f"{sum(changed.values())} header lines differ")
        emit(f"{'header':<18} {sum(before.header.values()):>6} {sum(after.header.values()):>9} {sum(changed.values()):>11}")
        for line in sorted(changed):
            emit(f"    {line}")
    for section in sorted(set(before.sections) | set(after.sections)):
        old = before.sections.get(section, {})
        new = after.sections.get(section, {})
        differing = []
        for key in sorted(set(old) | set(new)):
            if key not in old or key not in new:
                differing.append(key)
                continue
            same = " ".join(" ".join(old[key]).split()) == " ".join(" ".join(new[key]).split())
            if not same and section in ("NETS", "SPECIALNETS"):
                special = section == "SPECIALNETS"
                same = net_form(old[key], special) == net_form(new[key], special)
            if not same:
                differing.append(key)
        if before.lines.get(section) != after.lines.get(section):
            differing.append("(section lines)")
        if before.declared.get(section) != after.declared.get(section):
            differing.append("(declared count)")
        emit(f"{section:<18} {len(old):>6} {len(new):>9} {len(differing):>11}")
        if section != "NETS":
            if differing:
                faults.append(f"{len(differing)} statements of {section} differ")
                for key in differing:
                    emit(f"    {key}")
            continue
        nets_differing = differing

    # nets
    old_nets = before.nets()
    new_nets = after.nets()
    # Against the start layout, listed nets may be new or have new pins, and
    # the declared count grows by the new ones.
    new_listed = [name for name in names if name not in old_nets and name in new_nets]
    if arguments.start and "(declared count)" in nets_differing:
        if before.declared.get("NETS", 0) + len(new_listed) == after.declared.get("NETS", 0):
            nets_differing = [name for name in nets_differing if name != "(declared count)"]
    held = [name for name in nets_differing if name not in listed]
    emit()
    emit(f"Nets whose wiring or pins differ: {len(nets_differing)}")
    for name in nets_differing:
        emit(f"    {name}{'' if name in listed else '   (held net)'}")
    if held:
        faults.append(f"{len(held)} held nets differ: {' '.join(held[:20])}")
    clocks = [name for name, statement in old_nets.items() if is_clock(statement)]
    clocks_differing = [name for name in nets_differing if name in clocks]
    emit(f"Clock nets: {len(clocks)} compared, {len(clocks_differing)} differ")

    if names:
        emit()
        emit("Routed net                         Pins   Length (um)   Vias   Wiring")
        for name in names:
            if name not in new_nets or (name not in old_nets and not arguments.start):
                faults.append(f"listed net {name} is missing")
                continue
            if name not in old_nets:
                length, vias = wire_length(new_nets[name], after.units)
                pins = pin_count(new_nets[name])
                _, wiring = net_form(new_nets[name])
                state = "new"
                if pins > 1 and not wiring:
                    faults.append(f"{name} has {pins} pins and no wiring")
                    state = "open"
                emit(f"{name:<34} {pins:>4} {length:>13.3f} {vias:>6}   {state}")
                continue
            length, vias = wire_length(new_nets[name], after.units)
            pins = pin_count(new_nets[name])
            other_before, _ = net_form(old_nets[name])
            other_after, wiring = net_form(new_nets[name])
            state = "changed" if name in nets_differing else "unchanged"
            if other_before != other_after:
                if not arguments.start:
                    faults.append(f"pins or options of {name} differ")
                state = "pins changed"
            if pins > 1 and not wiring:
                faults.append(f"{name} has {pins} pins and no wiring")
                state = "open"
            emit(f"{name:<34} {pins:>4} {length:>13.3f} {vias:>6}   {state}")

    if arguments.summary is not None:
        emit()
        violations = None
        try:
            with open(arguments.summary) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["violations"]:
                        violations = int(words[1])
        except OSError as error:
            faults.append(f"router summary unreadable: {error}")
        if violations is None:
            faults.append("router violation count missing")
        elif violations:
            faults.append(f"{violations} router violations")
        emit(f"Router violations: {'missing' if violations is None else violations}")

    emit()
    emit("Result: " + ("FAIL" if faults else "PASS"))
    for fault in faults:
        emit(f"    {fault}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a DEF, or compare two DEFs net by net.")
    commands = parser.add_subparsers(dest="command", required=True)

    splice_command = commands.add_parser("splice", help="replace the wiring of the listed nets")
    splice_command.add_argument("--input", required=True, help="edited DEF")
    splice_command.add_argument("--routed", required=True, help="DEF written by the router session")
    splice_command.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    splice_command.add_argument("--output", required=True, help="DEF to write")

    compare_command = commands.add_parser("compare", help="list every net whose wiring differs")
    compare_command.add_argument("--input", required=True)
    compare_command.add_argument("--output", required=True)
    compare_command.add_argument("--nets", help="names of the nets that may differ; none if left out")
    compare_command.add_argument("--start", action="store_true",
                                 help="the input is the layout before the edits, so listed nets may be new or have new pins")
    compare_command.add_argument("--summary", help="router summary with the violation count")
    compare_command.add_argument("--report", help="file for the report")

    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
