import argparse
import csv
import json
import os
import re
import sys

USAGE = """python3 scripts/ir_partition.py SIGNOFF_FOLDER --lef MASTER=LEF ... [--own MASTER=SIGNOFF_FOLDER ...]
       [--def DEF] [--nets VDD,VSS] [--top-pct 2.0] [--total-pct 3.0]"""


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# PARTITION ABSTRACTS
def read_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if size is None:
        raise InputError(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        layer = None
        rects = []
        for layer_name, rect in re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", match.group(2)):
            if layer_name:
                layer = layer_name
            else:
                rects.append((layer, [float(value) for value in rect.split()]))
        pins[match.group(1)] = rects
    return float(size.group(1)), float(size.group(2)), pins


def place(rect, origin, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return [origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1]


# PLACEMENT
def read_placement(path, masters):
    placed = {}
    units = 1000.0
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif section and words[0] == "-" and len(words) > 2 and words[2] in masters:
                at = words.index("(")
                placed[words[1]] = (words[2], (float(words[at + 1]) / units, float(words[at + 2]) / units), words[at + 4])
    if not placed:
        raise InputError(f"{path} places no instance of {', '.join(sorted(masters))}")
    return placed


# THE COMMAND'S OWN RUN
def read_run(folder, net):
    script = read_text(os.path.join(folder, "ir", f"{net}.tcl"))
    log = read_text(os.path.join(folder, "ir", f"{net}.log"))
    volts = float(re.search(r'set ::so::volts "([\d.eE+-]+)"', script).group(1))
    ohms_list = re.search(r"set ::so::ohms \[list (.*?)\]\n", script).group(1).replace('"', "").split()
    ohms = dict(zip(ohms_list[0::2], map(float, ohms_list[1::2])))
    watts_list = re.search(r"set ::so::watts \[list (.*?)\]\n", script).group(1)
    watts = {name: float(value) for name, value in re.findall(r'"(u_[^"]+)" "([\d.eE+-]+)"', watts_list)}
    supply = float(re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", log).group(1))
    return volts, supply, ohms, watts


def read_voltages(path, partitions):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    nodes = {}
    cells = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if row[0] in partitions:
                nodes[row[0]] = float(row[5])
            else:
                cells.append((float(row[5]), row[0], float(row[3]), float(row[4])))
    return nodes, cells


def read_straps(path):
    """M5 segments from the current file, keyed by node, and the current of each M5 to M6 via."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    segments = {}
    vias = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            if not line.startswith("M5,"):
                continue
            fields = line.rstrip().split(",")
            first = (round(float(fields[1]), 3), round(float(fields[2]), 3))
            current = float(fields[6])
            if fields[3] == "M6":
                vias[first] = vias.get(first, 0.0) + current
                continue
            if fields[3] != "M5":
                continue
            second = (round(float(fields[4]), 3), round(float(fields[5]), 3))
            segments.setdefault(first, []).append((second, current))
            segments.setdefault(second, []).append((first, current))
    return segments, vias


def find_node(by_x, x, y):
    for key in (round(x, 3), round(x - 0.001, 3), round(x + 0.001, 3)):
        for node_y in by_x.get(key, ()):
            if abs(node_y - y) <= 0.002:
                return (key, node_y)
    return None


# ONE PARTITION ON ONE NET
def partition_drop(name, master, origin, orient, lef, net, run, hub_volts, segments, vias, by_x):
    width, height, pins = lef
    volts, supply, ohms, watts = run
    straps = [place(rect, origin, orient, width, height) for layer, rect in pins.get(net, []) if layer == "M5"]
    if not straps:
        raise InputError(f"{master} has no M5 pin on {net}")
    drawn = watts.get(name, 0.0) / volts
    entry = 0.0
    spread = 0.0
    total = 0.0
    for x0, y0, x1, y1 in straps:
        x = (x0 + x1) / 2
        centre = (y0 + y1) / 2
        per_um = ohms["M5"] / (x1 - x0)
        node = find_node(by_x, x, centre)
        if node is None:
            raise InputError(f"{name} {net}: no grid node at the centre ({x:.3f}, {centre:.3f}) of its M5 pin")
        strap_current = sum(current for _, current in segments[node]) + vias.get(node, 0.0)
        total += strap_current

        # The current leaves the centre both ways along the strap, so each neighbour is higher (power)
        # or lower (ground) by its segment's I R. A centre on a crossing is itself an entry.
        sign = 1.0 if supply > 0 else -1.0
        if node in vias:
            entry = max(entry, abs(supply - hub_volts))
        for (node_x, node_y), current in segments[node]:
            level = hub_volts + sign * current * per_um * abs(node_y - centre)
            entry = max(entry, abs(supply - level))

        # Spread evenly along the strap, the current adds a parabola between crossings.
        crossings = sorted(node_y for node_y in by_x.get(node[0], ())
                           if y0 - 0.002 <= node_y <= y1 + 0.002 and (node[0], node_y) in vias)
        if not crossings:
            raise InputError(f"{name} {net}: the M5 pin at x {x:.3f} has no crossing")
        density = strap_current / (y1 - y0)
        ends = max(crossings[0] - y0, y1 - crossings[-1])
        span = max((high - low for low, high in zip(crossings, crossings[1:])), default=0.0)
        spread = max(spread, density * per_um * span * span / 8, density * per_um * ends * ends / 2)

    if drawn > 0 and abs(total - drawn) > 0.02 * drawn:
        raise InputError(f"{name} {net}: its pins carry {total * 1e3:.3f} mA, but it draws {drawn * 1e3:.3f} mA")
    return {
        "node": abs(supply - hub_volts) / volts * 100,
        "entry": entry / volts * 100,
        "spread": spread / volts * 100,
        "current_ma": total * 1e3,
        "straps": len(straps),
    }


def own_drop(folder):
    path = os.path.join(folder, "report.json")
    report = json.loads(read_text(path))
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        raise InputError(f"{path} has no ir_drop_pct")
    return value


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("folder")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--own", action="append", default=[])
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--top-pct", type=float, default=2.0)
    parser.add_argument("--total-pct", type=float, default=3.0)
    args = parser.parse_args()

    lefs = {}
    for entry in args.lef:
        master, path = entry.split("=", 1)
        lefs[master] = read_lef(path)
    owns = {}
    for entry in args.own:
        master, path = entry.split("=", 1)
        owns[master] = own_drop(path)
    placed = read_placement(args.layout or os.path.join(args.folder, "layout", "final.def"), set(lefs))

    failures = []
    for net in args.nets.split(","):
        run = read_run(args.folder, net)
        hubs, cells = read_voltages(os.path.join(args.folder, "ir", f"{net}.voltage.csv"), placed)
        segments, vias = read_straps(os.path.join(args.folder, "ir", f"{net}.current.csv"))
        by_x = {}
        for node_x, node_y in segments:
            by_x.setdefault(node_x, []).append(node_y)
        volts, supply = run[0], run[1]

        worst_cell = max(cells, key=lambda cell: abs(supply - cell[0]))
        cell_pct = abs(supply - worst_cell[0]) / volts * 100
        print(f"IR CELL {net} {cell_pct:.2f}% {worst_cell[1]} at ({worst_cell[2]:.1f}, {worst_cell[3]:.1f})")
        if cell_pct > args.top_pct:
            failures.append(f"{net} cell {worst_cell[1]} {cell_pct:.2f}% over {args.top_pct:.2f}%")

        for name in sorted(placed):
            master, origin, orient = placed[name]
            if name not in hubs:
                raise InputError(f"{net}.voltage.csv has no supply node for {name}")
            drop = partition_drop(name, master, origin, orient, lefs[master], net, run, hubs[name], segments, vias, by_x)
            top = drop["entry"] + drop["spread"]
            own = owns.get(master)
            line = (f"IR PARTITION {name} {net} node {drop['node']:.2f}% entry {drop['entry']:.2f}% "
                    f"strap {drop['spread']:.2f}% top {top:.2f}% ({drop['current_ma']:.1f} mA on {drop['straps']} straps)")
            if own is not None:
                line += f" own {own:.2f}% total {top + own:.2f}%"
                if top + own > args.total_pct:
                    failures.append(f"{name} {net} total {top + own:.2f}% over {args.total_pct:.2f}%")
            print(line)
            if top > args.top_pct:
                failures.append(f"{name} {net} top {top:.2f}% over {args.top_pct:.2f}%")

    for failure in failures:
        print(f"IR FAIL {failure}")
    if failures:
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, AttributeError, KeyError, ValueError) as error:
        print(f"IR ERROR {error}")
        sys.exit(2)
