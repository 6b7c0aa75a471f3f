#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py   Checks of the hand-off views against the layout
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402
import sdc_inline  # noqa: E402
import tkinter  # noqa: E402
import tomllib  # noqa: E402

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SIGNAL_EDGES = ("south", "east", "north", "west")

results = []
liberty_figures = {}
spef_counts = {}


def record(item, passed, detail):
    results.append((item, passed))
    print(f"{'PASS' if passed else 'FAIL'} {item:<14} {detail}")


# A check that cannot run fails.
def check(item):
    def wrap(function):
        def run(*args):
            try:
                passed, detail = function(*args)
            except Exception as error:
                passed, detail = False, f"could not run: {error}"
            record(item, passed, detail)
        return run
    return wrap


# Bits of one bus are named once, with their count.
def listed(names, limit=5):
    buses = {}
    for name in names:
        buses.setdefault(pin_order.bus_name(name), []).append(name)
    words = [f"{bus} ({len(bits)} bits)" if len(bits) > 1 else bits[0]
             for bus, bits in sorted(buses.items())]
    more = f" and {len(words) - limit} more" if len(words) > limit else ""
    return ", ".join(words[:limit]) + more


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Reference: the layout's DEF and the flow settings
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, def_path, config_path):
        self.design, self.scale, die_box, pins = pin_order.read_pins(def_path)
        self.die_um = tuple(value / self.scale for value in die_box)
        self.signals = {}
        self.supplies = {}
        for pin in pins:
            shapes = list(pin_order.placed_shapes(pin))
            if pin["use"] in pin_order.SUPPLY_USES:
                self.supplies[pin["name"]] = (pin["use"], [layer for layer, _ in shapes])
            else:
                self.signals[pin["name"]] = (pin.get("direction", ""), shapes[0][0] if shapes else "")
        self.nets, self.routed = read_def_nets(def_path)
        self.config_die = read_config_die(config_path)


def read_def_nets(path):
    nets, routed = set(), set()
    inside, current = False, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = plain(text.split()[1])
                nets.add(current)
            if "+ ROUTED" in text or text.startswith("ROUTED"):
                routed.add(current)
    if not nets:
        raise ValueError(f"{path} has no NETS section")
    return nets, routed


def read_config_die(path):
    with open(path) as handle:
        found = re.search(r"^\s*export\s+DIE_AREA\s*=\s*([-\d.\s]+)$", handle.read(), re.M)
    if not found:
        raise ValueError(f"{path} sets no DIE_AREA")
    return tuple(float(value) for value in found.group(1).split())


def same_box(first, second, tolerance=0.0005):
    return len(first) == len(second) and all(abs(a - b) <= tolerance for a, b in zip(first, second))


def box_text(box):
    return f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um"


# ----------------------------------------------------------------------------
# GDS and netlist
# ----------------------------------------------------------------------------

@check("gds")
def check_gds(path, layout):
    import klayout.db
    stream = klayout.db.Layout()
    stream.read(str(path))
    tops = [cell.name for cell in stream.top_cells()]
    if tops != [layout.design]:
        return False, f"top cells {tops}, expected [{layout.design}]"
    box = stream.top_cells()[0].dbbox()
    extent = (box.left, box.bottom, box.right, box.top)
    if not same_box(extent, layout.die_um):
        return False, f"extent {box_text(extent)}, die {box_text(layout.die_um)}"
    return True, f"top cell {layout.design}, {box_text(extent)}"


@check("netlist")
def check_netlist(path, layout):
    text = Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(layout.design)}\s*\((.*?)\);(.*?)^\s*endmodule",
                       text, re.M | re.S)
    if not module:
        return False, f"no module {layout.design}, or it does not end"
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
            module.group(2), re.M):
        for name in (plain(word.strip()) for word in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return compare_ports("netlist", set(ports), set(layout.signals), f"{len(ports)} ports")


def compare_ports(view, found, expected, detail):
    missing, extra = expected - found, found - expected
    if missing or extra:
        parts = []
        if missing:
            parts.append(f"{len(missing)} ports missing from the {view} ({listed(missing)})")
        if extra:
            parts.append(f"{len(extra)} ports not in the layout ({listed(extra)})")
        return False, "; ".join(parts)
    return True, detail


# The views follow the layout. Where the RTL has moved on since, the note
# says so and the check still passes, because a new layout is needed.
def note_rtl(path, layout):
    try:
        text = Path(path).read_text()
        header = re.search(rf"^\s*module\s+{re.escape(layout.design)}\b.*?\((.*?)\);", text, re.M | re.S)
        ports = set()
        for width, name in re.findall(
                r"\b(?:input|output|inout)\s+(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)",
                header.group(1)):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    except Exception as error:
        print(f"NOTE rtl            not compared: {error}")
        return
    missing, extra = ports - set(layout.signals), set(layout.signals) - ports
    if not missing and not extra:
        print(f"NOTE rtl            {path} has the layout's {len(ports)} ports")
        return
    parts = [f"{len(found)} ports only in the {side} ({listed(found)})"
             for side, found in (("RTL", missing), ("layout", extra)) if found]
    print(f"NOTE rtl            {path} differs from the layout: {'; '.join(parts)}")


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

@check("lef")
def check_lef(path, layout):
    text = Path(path).read_text()
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        return False, "no END LIBRARY, so the file is cut short"
    macro = re.search(rf"^MACRO\s+{re.escape(layout.design)}\s*$(.*?)^END\s+{re.escape(layout.design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        return False, f"no complete MACRO {layout.design}"
    body = macro.group(1)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        return False, "the macro is not of CLASS BLOCK"

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        return False, "no SIZE"
    lef_box = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    if not same_box(lef_box, layout.die_um) or not same_box(lef_box, layout.config_die):
        return False, (f"SIZE {box_text(lef_box)}, die {box_text(layout.die_um)} in the DEF, "
                       f"{box_text(layout.config_die)} in the flow settings")

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_body, re.M)
        rects = len(re.findall(r"^\s*RECT\b", pin_body, re.M))
        pins[plain(name)] = (use.group(1) if use else "SIGNAL", layers, rects)

    signals = {name for name, (use, _, _) in pins.items() if use not in pin_order.SUPPLY_USES}
    passed, detail = compare_ports("LEF", signals, set(layout.signals), "")
    if not passed:
        return False, detail
    wrong_layer = {name for name in signals if layout.signals[name][1] not in pins[name][1]}
    if wrong_layer:
        return False, f"{len(wrong_layer)} pins on another layer than in the layout ({listed(wrong_layer)})"

    for name, (use, layers) in layout.supplies.items():
        if name not in pins:
            return False, f"supply pin {name} is missing"
        lef_use, lef_layers, rects = pins[name]
        if lef_use != use or set(lef_layers) != set(layers) or rects != len(layers):
            return False, (f"supply pin {name} is {lef_use} with {rects} shapes on {sorted(set(lef_layers))}, "
                           f"the layout has {use} with {len(layers)} on {sorted(set(layers))}")
    supplies = ", ".join(f"{name} {len(layers)} on {'/'.join(sorted(set(layers)))}"
                         for name, (_, layers) in sorted(layout.supplies.items()))
    return True, f"SIZE {box_text(lef_box)}, {len(signals)} signal pins, supplies {supplies}"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

READ_BACK = """\
read_liberty {path}
set cells [get_lib_cells */*]
puts "CELLS [llength $cells] [get_full_name [lindex $cells 0]]"
foreach pin [get_lib_pins [get_full_name [lindex $cells 0]]/*] {{
    puts "PIN [get_property $pin full_name] [get_property $pin direction] [get_property $pin is_clock]"
}}
"""


@check("liberty")
def check_liberty(path, corner, layout, clocks):
    # read back by OpenSTA
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(READ_BACK.format(path=path))
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
    if run.returncode != 0 or errors:
        return False, f"{corner}: OpenSTA does not read it ({errors[0] if errors else f'exit {run.returncode}'})"

    cells = [line.split() for line in run.stdout.splitlines() if line.startswith("CELLS ")]
    if not cells or cells[0][1] != "1" or not cells[0][2].endswith(f"/{layout.design}"):
        return False, f"{corner}: expected one cell {layout.design}, read {cells[0][1:] if cells else 'none'}"
    names, clock_pins = set(), set()
    for line in run.stdout.splitlines():
        if line.startswith("PIN "):
            _, full_name, _, is_clock = line.split()
            name = plain(full_name.split("/", 2)[-1])
            names.add(name)
            if is_clock == "1":
                clock_pins.add(name)
    buses = {name for name in names if "[" not in name and any(other.startswith(name + "[") for other in names)}
    passed, detail = compare_ports(f"{corner} Liberty", names - buses, set(layout.signals), "")
    if not passed:
        return False, detail
    if set(clocks) - clock_pins:
        return False, f"{corner}: {listed(set(clocks) - clock_pins)} not marked as clock pins"

    # own corner: the voltage and the clock-to-output delays
    text = Path(path).read_text()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    delays = clock_to_output(text)
    if not delays:
        return False, f"{corner}: no clock-to-output arc"
    figures = {"voltage": float(voltage.group(1)) if voltage else None,
               "clock_to_output": sorted(delays)[len(delays) // 2]}
    liberty_figures[corner] = figures
    trees = ", ".join("{} tree {:.1f} to {:.1f} ps".format(clock, *clock_tree(text, clock)) for clock in clocks)
    return True, (f"{corner}: OpenSTA reads it, {len(names - buses)} pins, clocks {listed(clock_pins)}, "
                  f"{figures['voltage']} V, median clock-to-output {figures['clock_to_output']:.1f} ps, {trees}")



# Rising clock latency of the model from a clock port, at a 20 ps clock slew.
def clock_tree(text, clock, slew=20.0):
    templates = dict(re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\)", text))
    body = re.search(rf"pin\(\"{re.escape(clock)}\"\)\s*\{{(.*?)\n    \}}", text, re.S)
    latency = {}
    for kind in ("min", "max"):
        found = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{{\s*"
                          r"values\(\"([^\"]*)\"\)", body.group(1))
        index = [float(value) for value in templates[found.group(1)].split(",")]
        values = [float(value) for value in found.group(2).split(",")]
        latency[kind] = interpolate(index, values, slew)
    return latency["min"], latency["max"]


def interpolate(index, values, at):
    for left in range(len(index) - 1):
        if index[left] <= at <= index[left + 1]:
            share = (at - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[0] if at < index[0] else values[-1]


# The first entry of every cell_rise and cell_fall table of the rising_edge
# arcs, at the least slew and load.
def clock_to_output(text):
    delays = []
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        head = group[:4000]
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", head):
            continue
        for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", head):
            delays.append(float(table.split(",")[0]))
    return delays


@check("corners")
def check_corners():
    slow, fast = liberty_figures.get("slow"), liberty_figures.get("fast")
    if not slow or not fast:
        return False, "a corner's Liberty did not pass, so the corners cannot be compared"
    if not (fast["clock_to_output"] < slow["clock_to_output"]):
        return False, (f"fast clock-to-output {fast['clock_to_output']:.1f} ps is not below "
                       f"slow {slow['clock_to_output']:.1f} ps, so a model carries the other corner")
    if slow["voltage"] is None or fast["voltage"] is None or not (fast["voltage"] > slow["voltage"]):
        return False, f"nominal voltages slow {slow['voltage']} V and fast {fast['voltage']} V"
    return True, (f"clock-to-output slow {slow['clock_to_output']:.1f} ps, fast {fast['clock_to_output']:.1f} ps; "
                  f"{slow['voltage']} V and {fast['voltage']} V")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

@check("spef")
def check_spef(path, corner, layout):
    names, ports, nets = {}, set(), []
    section, design, open_net = None, None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                if open_net:
                    raise ValueError(f"net {open_net} has no *END")
                section = "nets"
                open_net = line.split()[1]
                nets.append(open_net)
            elif line.startswith("*END"):
                open_net = None
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = plain(value.strip())
            elif section == "ports" and line.strip():
                ports.add(line.split()[0])
    if design != layout.design:
        return False, f"{corner}: design {design}, expected {layout.design}"
    if open_net:
        return False, f"{corner}: the last net has no *END, so the file is cut short"

    nets = {names.get(net, plain(net)) for net in nets}
    ports = {names.get(port, plain(port)) for port in ports}
    passed, detail = compare_ports(f"{corner} SPEF", ports, set(layout.signals), "")
    if not passed:
        return False, detail
    unrouted = layout.routed - nets
    unknown = nets - layout.nets
    if unrouted or unknown:
        return False, (f"{corner}: {len(unrouted)} routed nets missing ({listed(unrouted)}), "
                       f"{len(unknown)} nets not in the layout ({listed(unknown)})")
    spef_counts[corner] = len(nets)
    return True, (f"{corner}: {len(nets)} nets of {len(layout.nets)} in the layout "
                  f"({len(layout.routed)} routed), {len(ports)} ports")



# ----------------------------------------------------------------------------
# Constraints and pin order
# ----------------------------------------------------------------------------

# The SDC runs in a bare Tcl interpreter in which every command but the
# clocks and the delay bounds does nothing, so the figures are those that a
# timer would take, variables and loops included.
def sdc_figures(text):
    interpreter = tkinter.Tcl()
    clocks, bounds = {}, []

    def create_clock(*words):
        words = list(words)
        name = words[words.index("-name") + 1]
        clocks[name] = float(words[words.index("-period") + 1])
        return ""

    def set_max_delay(*words):
        bounds.append(float(words[0]))
        return ""

    interpreter.createcommand("create_clock", create_clock)
    interpreter.createcommand("set_max_delay", set_max_delay)
    interpreter.eval("rename source {}")
    interpreter.eval("proc source {args} {}")
    interpreter.eval("proc unknown {args} {}")
    interpreter.eval(text)
    return clocks, bounds


def limit_period(limits, clock, mode):
    for entry in limits["timing"]["clock"]:
        if fnmatch.fnmatchcase(clock, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry["period_ns"] * 1000.0
    raise ValueError(f"no limit names clock {clock} in mode {mode}")


@check("sdc")
def check_sdc(path, entry, mode, limits):
    text = Path(path).read_text()
    if text != "\n".join(sdc_inline.inline(entry)) + "\n":
        return False, f"{path.name} differs from {entry} with its body in place"
    clocks, bounds = sdc_figures(text)
    if not clocks or not bounds:
        return False, f"{path.name} creates {len(clocks)} clocks and {len(bounds)} delay bounds"
    wrong = [f"{name} {period:g} ps (limit {limit_period(limits, name, mode):g})"
             for name, period in clocks.items() if abs(period - limit_period(limits, name, mode)) > 0.5]
    bound = limits["timing"]["max_delay_ns"] * 1000.0
    wrong += [f"max delay {value:g} ps (limit {bound:g})" for value in bounds if abs(value - bound) > 0.5]
    if wrong:
        return False, f"{path.name} against the limits: {', '.join(wrong)}"
    periods = ", ".join(f"{name} {period:g}" for name, period in clocks.items())
    return True, f"{path.name} equals {entry.name} with its body; {periods} ps, {len(bounds)} bounds of {bound:g} ps"


@check("pins")
def check_pins(path, layout):
    rows = {}
    counts = {}
    supplies = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            return False, f"line {number} has {len(fields)} fields, not 6"
        edge, order, name, layer, x, y = fields[0], int(fields[1]), fields[2], fields[3], float(fields[4]), float(fields[5])
        counts.setdefault(edge, []).append(order)
        if not (layout.die_um[0] <= x <= layout.die_um[2] and layout.die_um[1] <= y <= layout.die_um[3]):
            return False, f"line {number}: {name} at ({x}, {y}) lies outside the die"
        if edge == "area":
            supplies.setdefault(name, []).append(layer)
            continue
        if edge not in SIGNAL_EDGES:
            return False, f"line {number}: {name} is on no edge ({edge})"
        if name in rows:
            return False, f"{name} is listed twice"
        rows[name] = (edge, layer)

    passed, detail = compare_ports("pin order", set(rows), set(layout.signals), "")
    if not passed:
        return False, detail
    for edge, orders in counts.items():
        if sorted(orders) != list(range(1, len(orders) + 1)):
            return False, f"the orders along the {edge} edge do not run from 1 to {len(orders)}"
    wrong_layer = {name for name, (_, layer) in rows.items() if layer != layout.signals[name][1]}
    if wrong_layer:
        return False, f"{len(wrong_layer)} pins on another layer than in the layout ({listed(wrong_layer)})"
    for name, (_, layers) in layout.supplies.items():
        if sorted(supplies.get(name, [])) != sorted(layers):
            return False, f"supply {name} has {len(supplies.get(name, []))} straps listed, the layout {len(layers)}"
    per_edge = ", ".join(f"{edge} {len(counts[edge])}" for edge in SIGNAL_EDGES + ("area",) if edge in counts)
    return True, f"{len(rows)} signal pins and {sum(map(len, supplies.values()))} supply straps ({per_edge})"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Checks of the hand-off views against the layout")
    parser.add_argument("views", type=Path, help="folder of one revision's views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the revision")
    parser.add_argument("--config", default=root / "flow" / "config.mk", help="flow settings with DIE_AREA")
    parser.add_argument("--sdc-stem", type=Path, default=root / "constraints" / "parsley_dtlb",
                        help="entry files are STEM_func.sdc and STEM_shift.sdc")
    parser.add_argument("--limits", type=Path, default=root / "signoff" / "parsley_dtlb.limits.toml")
    parser.add_argument("--clocks", default="clk pclk")
    parser.add_argument("--rtl", type=Path, help="top-level RTL to compare the ports with (default: rtl/DESIGN.v)")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file, args.config)
    except Exception as error:
        print(f"FAIL {'layout':<14} could not read the reference: {error}")
        print(f"check_views: FAIL {args.views}: no reference")
        return 1
    print(f"layout         {layout.design}, die {box_text(layout.die_um)}, {len(layout.signals)} signal ports, "
          f"supplies {listed(layout.supplies)}, {len(layout.nets)} nets")

    views = args.views
    design = layout.design
    check_gds(views / f"{design}.gds", layout)
    check_netlist(views / f"{design}.v", layout)
    check_lef(views / f"{design}.lef", layout)
    for corner in CORNERS:
        check_liberty(views / f"{design}_{corner}.lib", corner, layout, args.clocks.split())
    check_corners()
    for corner in CORNERS:
        check_spef(views / f"{design}_{corner}.spef", corner, layout)
    # Both corners come from the kit's one set of extraction rules.
    if len(set(spef_counts.values())) > 1:
        record("spef", False, f"the corners hold different nets: {spef_counts}")
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    for mode in MODES:
        check_sdc(views / f"{design}_{mode}.sdc", Path(f"{args.sdc_stem}_{mode}.sdc"), mode, limits)
    check_pins(views / f"{design}_pins.txt", layout)
    note_rtl(args.rtl or root / "rtl" / f"{design}.v", layout)

    failed = [item for item, passed in results if not passed]
    if failed:
        print(f"check_views: FAIL {views}: {len(results) - len(failed)} passed, {len(failed)} failed "
              f"({', '.join(failed)})")
        return 1
    print(f"check_views: PASS {views}: {len(results)} passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
