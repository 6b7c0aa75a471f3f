#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_plan.py   Spare-cell cluster sites from the placed DEF
# ----------------------------------------------------------------------------
"""Writes flow/spares.txt, the places of the spare-cell clusters.

Usage: spare_plan.py PLACED.def > flow/spares.txt

Every sample point of the rows must lie within REACH um of a cluster, and
within BAND_REACH um in the east of the band, where the PTT and L1 logic is.
Clusters are chosen greedily among legal candidates, away from the macros'
pin edges, the channel mouths and the crowded parts of the band.
"""

import math
import re
import sys

REACH      = 18.0
BAND_REACH = 11.0
GRID       = 2.0
CLUSTER_W  = 1.9
CLUSTER_H  = 1.08
MACRO_GAP  = 0.5
PIN_GAP    = 0.5

MACRO_SIZE = {
    "fakeram_256x64":    (16.720, 42.000),
    "fakeram_256x128":   (16.720, 84.000),
    "fakeram7_256x32":   (8.360, 42.000),
    "fakeregfile_64x64": (8.360, 28.000),
}

# band between the macro rows, and the east part of it with both pipes
BAND      = (0.0, 43.104, 192.78, 105.624)
BAND_EAST = (120.0, 43.104, 192.78, 105.624)

# crowded parts of the band that global routing showed
CROWDED = [
    ("below the 256x128",         (94.0, 43.104, 112.4, 63.624)),
    ("band east of the 256x128",  (113.0, 52.0, 126.0, 63.0)),
]
MOUTH_DEPTH = 8.0
STRIP       = 5.0
STEP        = 0.25
END_CAP     = 0.108


def parse(path):
    rows, macros = [], []
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units + END_CAP, y / units, (x + count * step) / units - END_CAP))
    pattern = r"^\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM|LOCKED) \( (\d+) (\d+) \) (\S+)"
    for match in re.finditer(pattern, text, re.M):
        name, master, x, y, orient = match.groups()
        width, height = MACRO_SIZE[master]
        if orient in ("E", "W", "FE", "FW"):
            sys.exit(f"spare_plan: macro {name} is turned ({orient})")
        x0, y0 = int(x) / units, int(y) / units
        pins_right = orient in ("FN", "S")
        macros.append((name, (x0, y0, x0 + width, y0 + height), pins_right))
    if not rows or not macros:
        sys.exit("spare_plan: no rows or macros in " + path)
    return rows, macros


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    rows, macros = parse(sys.argv[1])
    row_height = 0.27

    # rows by their lower edge, as intervals
    by_y = {}
    for x0, y0, x1 in rows:
        by_y.setdefault(round(y0, 3), []).append((x0, x1))

    def in_rows(x0, x1, y):
        key = round(y, 3)
        return any(a <= x0 and x1 <= b for a, b in by_y.get(key, []))

    # keep-outs: macros with a margin, wider on the pin edge, channel mouths
    keep_out = []
    for name, box, pins_right in macros:
        left = PIN_GAP if not pins_right else MACRO_GAP
        right = PIN_GAP if pins_right else MACRO_GAP
        keep_out.append((box[0] - left, box[1] - MACRO_GAP, box[2] + right, box[3] + MACRO_GAP))
    for name, box, _ in macros:
        for other_name, other, _ in macros:
            gap = other[0] - box[2]
            if 0.5 < gap < 12.0 and abs(box[1] - other[1]) < 1.0:
                if box[1] < BAND[1]:
                    keep_out.append((box[2] - 3.0, BAND[1] - MOUTH_DEPTH, other[0] + 3.0, BAND[1] + 6.0))
                if box[3] > BAND[3]:
                    keep_out.append((box[2] - 3.0, BAND[3] - 6.0, other[0] + 3.0, BAND[3] + MOUTH_DEPTH))
    keep_out += [box for _, box in CROWDED]
    for name, box, pins_right in macros:
        if "u_counter" in name:
            edge = box[2] if pins_right else box[0] - STRIP
            keep_out.append((edge, box[1], edge + STRIP, box[3]))

    # sample points of the rows
    points = []
    ys = sorted(by_y)
    y = ys[0]
    while y <= ys[-1]:
        key = min(ys, key=lambda value: abs(value - y))
        for a, b in by_y[key]:
            x = math.ceil(a / GRID) * GRID
            while x <= b:
                points.append((x, key))
                x += GRID
        y += GRID
    points = sorted(set(points))

    def reach(point):
        return BAND_REACH if inside(point, BAND_EAST) else REACH

    # candidates: a cluster box of four rows that lies in rows and clear of keep-outs
    candidates = []
    sites = sorted({(round(x + offset, 3), y) for x, y in points
                    for offset in [STEP * k for k in range(int(GRID / STEP))]})
    for x, y in sites:
        for a, b in by_y.get(round(y, 3), []):
            if a <= x <= b and b - a >= CLUSTER_W:
                x = round(min(max(x, a + CLUSTER_W / 2), b - CLUSTER_W / 2), 3)
        box = (x - CLUSTER_W / 2, y, x + CLUSTER_W / 2, y + CLUSTER_H)
        if any(overlaps(box, other) for other in keep_out):
            continue
        if all(in_rows(box[0], box[2], round(y + index * row_height, 3)) for index in range(4)):
            candidates.append((x, y))
    candidates = sorted(set(candidates))
    if not candidates:
        sys.exit("spare_plan: no candidate site")

    # greedy cover, with the points that each candidate reaches found by buckets
    buckets = {}
    for index, point in enumerate(points):
        buckets.setdefault((int(point[0] // REACH), int(point[1] // REACH)), []).append(index)
    reaches = []
    for candidate in candidates:
        column, row = int(candidate[0] // REACH), int(candidate[1] // REACH)
        near = set()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((column + dx, row + dy), []):
                    if math.dist(points[index], candidate) <= reach(points[index]):
                        near.add(index)
        reaches.append(near)
    uncovered = set(range(len(points)))
    chosen = []
    while uncovered:
        best, best_set = None, set()
        for candidate, near in zip(candidates, reaches):
            covered = near & uncovered
            if len(covered) > len(best_set):
                best, best_set = candidate, covered
        if best is None:
            break
        chosen.append(best)
        uncovered -= best_set
    uncovered = [points[index] for index in uncovered]

    farthest = max(min(math.dist(point, site) for site in chosen) for point in points)
    print("# spare clusters: x y (um), lower-left row of four; written by scripts/spare_plan.py")
    print(f"# reach {REACH} um, {BAND_REACH} um in the east of the band; "
          f"{len(points)} sample points, {len(uncovered)} out of reach, "
          f"farthest {farthest:.1f} um from a cluster")
    for index, (x, y) in enumerate(sorted(chosen, key=lambda point: (point[1], point[0]))):
        region = "band east" if inside((x, y), BAND_EAST) else ("band" if inside((x, y), BAND) else "rows")
        print(f"{index:3d}  {x:8.3f}  {y:8.3f}  {region}")
    if uncovered:
        for point in sorted(uncovered)[:20]:
            print(f"# out of reach: {point[0]:.3f} {point[1]:.3f}", file=sys.stderr)


if __name__ == "__main__":
    main()
