#!/usr/bin/env python3
"""Routing use of the top's channels and east column, by layer, from a routed DEF.

The regions are drawn from the placed partitions (their sizes from the partitions' LEF): the
west channel between the front end and the lanes, the middle channel between the two lane
columns, the spine between the two lane rows, the east column east of the lanes, and the bands
south and north of the partitions. For each region and routing layer the script sums the length
of the signal wires inside it (segments clipped to the region; vias and patches are not counted)
and divides it by the region's capacity on that layer: the number of the layer's tracks in its
preferred direction that cross the region, times the region's extent along them. Power straps and
blockages are not taken off the capacity. Special nets are not read. The middle channel and the
spine share the square where they cross, and its wire counts in both.

A line of the nets section that the script cannot read stops it with an error, and so does a
missing partition, LEF size or track.

usage: channel_use.py DEF --lef lane=LANE.lef --lef frontend=FRONTEND.lef [--csv OUT.csv]
"""
import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# ASAP7: M1, M3, M5 and M7 run vertically, M2, M4 and M6 horizontally.
VERTICAL = {"M1", "M3", "M5", "M7"}


def fail(message):
    print(f"CHANNEL ERROR {message}")
    sys.exit(1)


def lef_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    fail(f"no SIZE in {path}")


ORIENTED = {"N", "S", "FN", "FS"}


def read_def(path, masters):
    units = None
    die = None
    tracks = {}
    parts = {}
    segments = []
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    die = values[:4]
                elif line.startswith("TRACKS"):
                    match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
                    if not match:
                        fail(f"line {number}: unread TRACKS statement: {line}")
                    axis, start, count, step, name = match.groups()
                    tracks.setdefault((name, axis), set()).update(
                        int(start) + i * int(step) for i in range(int(count)))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    if orient not in ORIENTED:
                        fail(f"line {number}: {name} in orientation {orient}")
                    width, height = masters[master]
                    parts[name] = (master, int(x), int(y), int(x) + round(width * units),
                                   int(y) + round(height * units))
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = None
                    continue
                if line.startswith("- ") or line.startswith("(") or line.startswith("+ USE") \
                        or line == ";" or line.startswith("+ SOURCE") or line.startswith("+ WEIGHT"):
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? (.*)$", line)
                if not match:
                    fail(f"line {number}: unread line of the nets section: {line}")
                layer, rest = match.groups()
                rest = rest.rstrip(" ;")
                points = []
                tail = rest
                while True:
                    point = re.match(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)\s*(.*)$", tail)
                    if not point:
                        break
                    x, y, tail = point.groups()
                    if points:
                        x = points[-1][0] if x == "*" else int(x)
                        y = points[-1][1] if y == "*" else int(y)
                    else:
                        if "*" in (x, y):
                            fail(f"line {number}: a first point with '*': {line}")
                        x, y = int(x), int(y)
                    points.append((x, y))
                if not points:
                    fail(f"line {number}: no point: {line}")
                if tail and not (re.fullmatch(r"VIA\w*|\w+_\w+|\w+", tail)
                                 or re.fullmatch(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", tail)):
                    fail(f"line {number}: unread end of a route statement: {tail}")
                if len(points) > 2:
                    fail(f"line {number}: more than two points: {line}")
                if len(points) == 2 and layer in LAYERS:
                    (x0, y0), (x1, y1) = points
                    if x0 != x1 and y0 != y1:
                        fail(f"line {number}: a diagonal segment: {line}")
                    segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if units is None or die is None:
        fail("no UNITS or DIEAREA")
    if section is not None:
        fail(f"the {section} section does not end")
    return units, die, tracks, parts, segments


def regions_of(die, parts):
    frontends = [p for p in parts.values() if p[0] == "frontend"]
    lanes = [p for p in parts.values() if p[0] == "lane"]
    if len(frontends) != 1 or len(lanes) != 4:
        fail(f"{len(frontends)} front ends and {len(lanes)} lanes placed, not 1 and 4")
    frontend = frontends[0]
    lanes.sort(key=lambda p: (p[1], p[2]))
    west = lanes[:2]
    east = lanes[2:]
    south = sorted(lanes, key=lambda p: p[2])[:2]
    north = sorted(lanes, key=lambda p: p[2])[2:]
    lane_x0 = min(p[1] for p in lanes)
    lane_x1 = max(p[3] for p in lanes)
    lane_y0 = min(p[2] for p in lanes)
    lane_y1 = max(p[4] for p in lanes)
    bottom = min(lane_y0, frontend[2])
    top = max(lane_y1, frontend[4])
    regions = [
        ("west channel", (frontend[3], lane_y0, lane_x0, lane_y1)),
        ("middle channel", (max(p[3] for p in west), lane_y0, min(p[1] for p in east), lane_y1)),
        ("spine", (lane_x0, max(p[4] for p in south), lane_x1, min(p[2] for p in north))),
        ("east column", (lane_x1, die[1], die[2], die[3])),
        ("south band", (die[0], die[1], lane_x1, bottom)),
        ("north band", (die[0], top, lane_x1, die[3])),
    ]
    for name, (x0, y0, x1, y1) in regions:
        if x1 < x0 or y1 < y0:
            fail(f"{name} is empty: ({x0}, {y0}) ({x1}, {y1})")
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="MASTER=LEF")
    parser.add_argument("--csv")
    args = parser.parse_args()
    masters = {}
    for entry in args.lef:
        name, _, path = entry.partition("=")
        masters[name] = lef_size(path)
    for name in ("lane", "frontend"):
        if name not in masters:
            fail(f"no LEF for {name}")
    units, die, tracks, parts, segments = read_def(args.def_file, masters)
    regions = regions_of(die, parts)
    rows = []
    for name, (x0, y0, x1, y1) in regions:
        used = {layer: 0 for layer in LAYERS}
        for layer, sx0, sy0, sx1, sy1 in segments:
            if sx1 < x0 or sx0 > x1 or sy1 < y0 or sy0 > y1:
                continue
            if sy0 == sy1:
                if sy0 < y0 or sy0 > y1:
                    continue
                used[layer] += max(0, min(sx1, x1) - max(sx0, x0))
            else:
                if sx0 < x0 or sx0 > x1:
                    continue
                used[layer] += max(0, min(sy1, y1) - max(sy0, y0))
        for layer in LAYERS:
            if layer in VERTICAL:
                positions = tracks.get((layer, "X"))
                low, high, extent = x0, x1, y1 - y0
            else:
                positions = tracks.get((layer, "Y"))
                low, high, extent = y0, y1, x1 - x0
            if not positions:
                fail(f"no tracks in the preferred direction of {layer}")
            count = sum(1 for p in positions if low <= p < high)
            capacity = count * extent
            share = 100.0 * used[layer] / capacity if capacity else 0.0
            rows.append((name, (x0, y0, x1, y1), layer, used[layer] / units, count, capacity / units, share))
    print(f"CHANNEL USE {args.def_file}: {len(segments)} wire segments on M1 to M7")
    current = None
    for name, box, layer, used, count, capacity, share in rows:
        if name != current:
            current = name
            x0, y0, x1, y1 = (v / units for v in box)
            print(f"{name}: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
        print(f"  {layer}  {used:11.1f} um of {capacity:11.1f} um on {count:5d} tracks  {share:5.1f}%")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("region,layer,wire_um,tracks,capacity_um,use_percent\n")
            for name, box, layer, used, count, capacity, share in rows:
                handle.write(f"{name},{layer},{used:.1f},{count},{capacity:.1f},{share:.2f}\n")


if __name__ == "__main__":
    main()
