#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py   Pin order of a placed block from its DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("south", "east", "north", "west")
SUPPLY_USES = ("POWER", "GROUND")

# Far from every edge, a signal pin is reported as inside.
EDGE_REACH_UM = 1.0

# DEF orientations as (a, b, c, d) of x' = a*x + b*y, y' = c*x + d*y
ORIENTATIONS = {
    "N":  (1, 0, 0, 1),   "S":  (-1, 0, 0, -1),
    "W":  (0, -1, 1, 0),  "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),  "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),   "FE": (0, -1, -1, 0),
}


def read_pins(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not (units and die and section and design):
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA, DESIGN or PINS section")

    scale = int(units.group(1))
    corners = [tuple(int(v) for v in point)
               for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
    die_box = (min(xs), min(ys), max(xs), max(ys))

    pins = []
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        pins.append(parse_pin(tokens))
    if len(pins) != int(section.group(1)):
        sys.exit(f"pin_order: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return design.group(1), scale, die_box, pins


def parse_pin(tokens):
    pin = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        word = tokens[at]
        if word != "+":
            at += 1
            continue
        key = tokens[at + 1]
        if key == "PORT":
            port = {"shapes": [], "origin": (0, 0), "orient": "N"}
            pin["ports"].append(port)
            at += 2
            continue
        if port is None and key in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            port = {"shapes": [], "origin": (0, 0), "orient": "N"}
            pin["ports"].append(port)
        if key in ("USE", "DIRECTION", "NET"):
            pin[key.lower()] = tokens[at + 2]
            at += 3
        elif key in ("LAYER", "POLYGON"):
            layer = tokens[at + 2]
            at += 3
            points = []
            while at < len(tokens) and tokens[at] != "+":
                if tokens[at] == "(":
                    points.append((int(tokens[at + 1]), int(tokens[at + 2])))
                    at += 4
                else:
                    at += 1
            port["shapes"].append((layer, points))
        elif key in ("FIXED", "PLACED", "COVER"):
            port["origin"] = (int(tokens[at + 3]), int(tokens[at + 4]))
            port["orient"] = tokens[at + 6]
            at += 7
        else:
            at += 2
    return pin


def placed_shapes(pin):
    for port in pin["ports"]:
        a, b, c, d = ORIENTATIONS[port["orient"]]
        x0, y0 = port["origin"]
        for layer, points in port["shapes"]:
            moved = [(x0 + a * x + b * y, y0 + c * x + d * y) for x, y in points]
            xs, ys = [p[0] for p in moved], [p[1] for p in moved]
            yield layer, (min(xs), min(ys), max(xs), max(ys))


def nearest_edge(box, die_box, scale):
    gaps = {
        "south": box[1] - die_box[1],
        "east":  die_box[2] - box[2],
        "north": die_box[3] - box[3],
        "west":  box[0] - die_box[0],
    }
    edge = min(EDGES, key=lambda name: gaps[name])
    return edge if gaps[edge] <= EDGE_REACH_UM * scale else "inside"


def pin_rows(path):
    design, scale, die_box, pins = read_pins(path)
    rows = []
    for pin in pins:
        shapes = list(placed_shapes(pin))
        if not shapes:
            sys.exit(f"pin_order: pin {pin['name']} has no placed shape")
        if pin["use"] in SUPPLY_USES:
            for layer, box in shapes:
                rows.append(("area", pin["name"], layer, box))
        else:
            layer, box = shapes[0]
            rows.append((nearest_edge(box, die_box, scale), pin["name"], layer, box))

    # south and north run west to east, east and west run south to north,
    # supply straps west to east
    ordered = []
    for edge in EDGES + ("inside", "area"):
        along = [row for row in rows if row[0] == edge]
        upright = edge in ("east", "west", "inside")
        along.sort(key=lambda row: (centre(row[3], upright), row[1]))
        for order, (edge_name, name, layer, box) in enumerate(along, start=1):
            x, y = (box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale
            ordered.append((edge_name, order, name, layer, x, y))
    return design, die_box, scale, ordered


def centre(box, upright):
    return (box[1] + box[3]) if upright else (box[0] + box[2])


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def write_order(rows, design, out):
    out.write(f"# {design} pins: edge, order along the edge, pin, layer, x and y in um\n")
    for edge, order, name, layer, x, y in rows:
        out.write(f"{edge:<7} {order:>5}  {name:<24} {layer:<4} {x:>9.3f} {y:>9.3f}\n")


# Per edge, then per bus or single pin on it, by first position.
def write_summary(rows, out):
    edges = defaultdict(list)
    for row in rows:
        edges[row[0]].append(row)
    out.write(f"{'edge':<7} {'pins':>5}  {'layers':<12} {'from um':>9} {'to um':>9}\n")
    for edge in EDGES + ("inside", "area"):
        if edge not in edges:
            continue
        along = edges[edge]
        layers = ",".join(sorted({row[3] for row in along}))
        places = [place(row) for row in along]
        out.write(f"{edge:<7} {len(along):>5}  {layers:<12} {min(places):>9.3f} {max(places):>9.3f}\n")

    out.write(f"\n{'edge':<7} {'group':<24} {'pins':>5}  {'layers':<12} {'from um':>9} {'to um':>9}\n")
    for edge in EDGES + ("inside", "area"):
        groups = {}
        for row in edges.get(edge, []):
            groups.setdefault(bus_name(row[2]), []).append(row)
        for name, members in sorted(groups.items(), key=lambda item: place(item[1][0])):
            layers = ",".join(sorted({row[3] for row in members}))
            places = [place(row) for row in members]
            out.write(f"{edge:<7} {name:<24} {len(members):>5}  {layers:<12} "
                      f"{min(places):>9.3f} {max(places):>9.3f}\n")


def place(row):
    return row[5] if row[0] in ("east", "west", "inside") else row[4]


def main():
    parser = argparse.ArgumentParser(description="Pin order of a placed block from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="pin order file (default: standard output)")
    parser.add_argument("--summary", action="store_true", help="per-edge and per-group summary instead")
    args = parser.parse_args()

    design, _, _, rows = pin_rows(args.def_file)
    out = open(args.output, "w") if args.output else sys.stdout
    if args.summary:
        write_summary(rows, out)
    else:
        write_order(rows, design, out)
    if args.output:
        out.close()


if __name__ == "__main__":
    main()
