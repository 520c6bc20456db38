#!/usr/bin/env python3
import argparse
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.boxes = []
        self.layers = set()

    def box(self):
        return (min(b[0] for b in self.boxes), min(b[1] for b in self.boxes),
                max(b[2] for b in self.boxes), max(b[3] for b in self.boxes))

    def center(self):
        x0, y0, x1, y1 = self.box()
        return ((x0 + x1) / 2, (y0 + y1) / 2)


# DEF
# Only the header and the PINS section are read, so a full routed DEF is read in seconds.
def read_def(path):
    units, die, pins = None, None, {}
    statement, in_pins = [], False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if w.lstrip("-").replace(".", "").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                elif words[0] in ("COMPONENTS", "NETS") and die is not None:
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == ";":
                    pin = def_pin(statement)
                    if pin is not None:
                        pins[pin.name] = pin
                    statement = []
                else:
                    statement.append(word)
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin.boxes = [tuple(value * scale for value in box) for box in pin.boxes]
    return die, pins


def def_pin(words):
    if not words or words[0] != "-":
        return None
    pin = Pin(words[1])
    ports, shapes = [], []
    place = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE" and words[index + 1] in ("POWER", "GROUND"):
            return None
        if word == "SPECIAL":
            return None
        if word == "PORT":
            if shapes:
                ports.append((shapes, place))
            shapes, place = [], None
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            x0, y0 = float(words[start + 1]), float(words[start + 2])
            x1, y1 = float(words[start + 5]), float(words[start + 6])
            shapes.append((layer, x0, y0, x1, y1))
            index = start + 7
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            start = index + 1
            place = (float(words[start + 1]), float(words[start + 2]), words[start + 4])
            index = start + 5
            continue
        index += 1
    if shapes:
        ports.append((shapes, place))
    for shapes, place in ports:
        if place is None:
            continue
        x, y, orient = place
        turn = ORIENTATIONS[orient]
        for layer, x0, y0, x1, y1 in shapes:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin.boxes.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            pin.layers.add(layer)
    return pin


# ODB
def read_odb(path):
    try:
        import odb
    except ImportError:
        raise ValueError(f"{path}: an .odb needs OpenROAD's Python (openroad -python)")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise ValueError(f"{path}: not read")
    block = db.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() * scale, area.yMin() * scale, area.xMax() * scale, area.yMax() * scale)
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = Pin(bterm.getName())
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pin.boxes.append((box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale))
                pin.layers.add(box.getTechLayer().getName())
        pins[pin.name] = pin
    return die, pins


def read_layout(path):
    return read_odb(path) if path.endswith(".odb") else read_def(path)


def edge_of(pin, die, tolerance):
    x0, y0, x1, y1 = pin.box()
    sides = []
    if x0 <= die[0] + tolerance:
        sides.append("west")
    if x1 >= die[2] - tolerance:
        sides.append("east")
    if y0 <= die[1] + tolerance:
        sides.append("south")
    if y1 >= die[3] - tolerance:
        sides.append("north")
    return "+".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a revised outline with the base.")
    parser.add_argument("base", help="base layout, .def or .odb")
    parser.add_argument("revised", help="revised layout, .def or .odb")
    parser.add_argument("--offset", type=float, required=True,
                        help="y of the revised block's origin in the base's frame, in um")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="in um")
    args = parser.parse_args()

    try:
        base_die, base = read_layout(args.base)
        revised_die, revised = read_layout(args.revised)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"PINS ERROR {error}")
        return 2
    if not base or not revised:
        print("PINS ERROR no signal pins in " + (args.base if not base else args.revised))
        return 2
    print(f"PINS base die {base_die[2] - base_die[0]:.3f} x {base_die[3] - base_die[1]:.3f} um, "
          f"revised die {revised_die[2] - revised_die[0]:.3f} x {revised_die[3] - revised_die[1]:.3f} um, "
          f"revised origin at y = {args.offset:.3f} um")
    failures = []

    # NAMES
    for name in sorted(set(base) - set(revised)):
        failures.append(f"missing {name}")
    for name in sorted(set(revised) - set(base)):
        failures.append(f"extra {name}")
    names = sorted(set(base) & set(revised))

    # EDGES
    edges = {}
    for name in names:
        before = edge_of(base[name], base_die, args.tolerance)
        after = edge_of(revised[name], revised_die, args.tolerance)
        edges[name] = before
        if before != after:
            failures.append(f"edge {name} {before} to {after}")

    # NORTH, WEST AND EAST POSITIONS
    # A revised box is taken into the base's frame by adding the offset to its y.
    summary = {}
    for name in names:
        edge = edges[name]
        if edge == "south":
            continue
        summary.setdefault(edge, [0, 0])[0] += 1
        x0, y0, x1, y1 = revised[name].box()
        chip = (x0, y0 + args.offset, x1, y1 + args.offset)
        shift = max(abs(a - b) for a, b in zip(chip, base[name].box()))
        if shift > args.tolerance or revised[name].layers != base[name].layers:
            bx, by = base[name].center()
            rx, ry = revised[name].center()
            failures.append(f"moved {name} {edge} base ({bx:.3f}, {by:.3f}) revised ({rx:.3f}, {ry:.3f}) "
                            f"chip ({rx:.3f}, {ry + args.offset:.3f}) {'/'.join(sorted(revised[name].layers))}")
        else:
            summary[edge][1] += 1
    for edge in sorted(summary):
        total, kept = summary[edge]
        print(f"PINS {edge}: {total} pins, {kept} at their base chip positions (block y {-args.offset:+.3f} um)")

    # SOUTH ORDER
    south = [name for name in names if edges[name] == "south"]
    base_order = sorted(south, key=lambda name: base[name].center())
    revised_order = sorted(south, key=lambda name: revised[name].center())
    for index, (before, after) in enumerate(zip(base_order, revised_order)):
        if before != after:
            failures.append(f"order south position {index}: base {before}, revised {after}")
            break
    if south:
        dx = max(abs(revised[name].center()[0] - base[name].center()[0]) for name in south)
        dy = [revised[name].center()[1] + args.offset - base[name].center()[1] for name in south]
        print(f"PINS south: {len(south)} pins, from {base_order[0]} to {base_order[-1]}, "
              f"x moved by at most {dx:.3f} um, chip y moved by {min(dy):+.3f} to {max(dy):+.3f} um")

    for failure in failures:
        print(f"PINS FAIL {failure}")
    if failures:
        print(f"PINS FAIL {len(failures)} difference" + ("s" if len(failures) > 1 else ""))
        return 1
    print(f"PINS PASS {len(names)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
