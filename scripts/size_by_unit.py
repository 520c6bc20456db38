import re
import sys
from collections import Counter, defaultdict

import odb

USAGE = "usage: openroad -python -exit scripts/size_by_unit.py LEVEL DATABASE"

CATEGORIES = ("flops", "buffers", "multipliers", "hold cells", "clock cells", "other logic")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_PASS = re.compile(r"^(BUF|INV|ICG|HB)")
CLOCK_PORTS = ("clk", "apb_clk")

# Registers loaded from a product. Logic that feeds only these registers is counted as multiplier,
# together with the adders and selects of the same sum.
PRODUCTS = {
    "lane": [r"^u_bilinear\.(top|bottom|vertical)_(low|high)\b"],
    "frontend": [
        r"^u_anchor_out\.(g_slice\[\d\]\.)?slice_product\b",
        r"^u_reciprocal\.(seed_high|p0_inverse|first_high|r1|r1_part|check_high|p1_low|second_high|reciprocal)\b",
    ],
    "integrator": [],
}


# Clock gates cloned by the clock tree step keep their original name behind a prefix.
def unit_of(name, level):
    name = re.sub(r"^clone_\d+_", "", name.replace("\\", ""))
    if "." not in name and "/" not in name:
        return f"{level} (top module)"
    return re.split(r"[./]", name, maxsplit=1)[0]


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in PRODUCTS:
        print(USAGE)
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        print(f"SIZE ERROR: {path} could not be read")
        sys.exit(1)
    block = database.getChip().getBlock()
    products = [re.compile(pattern) for pattern in PRODUCTS[level]]

    # CELLS OF THE NETLIST
    cells = []
    sequential = set()
    boundary = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            boundary.add(inst.getName())
            continue
        if PHYSICAL.match(master.getName()):
            continue
        cells.append(inst)
        if SEQUENTIAL.match(master.getName()):
            sequential.add(inst.getName())

    # CLOCK NETWORK
    # Buffers, inverters and gates reached from a clock port before any register.
    clock_cells = set()
    frontier = [bterm.getNet() for bterm in block.getBTerms()
                if bterm.getName() in CLOCK_PORTS and bterm.getNet()]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getIoType() != "INPUT":
                continue
            if inst.getName() in sequential or inst.getMaster().isBlock():
                continue
            if not CLOCK_PASS.match(inst.getMaster().getName()):
                continue
            clock_cells.add(inst.getName())
            for output in inst.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet():
                    frontier.append(output.getNet())

    # UNIT OF EACH ENDPOINT
    def endpoint(iterm):
        inst = iterm.getInst()
        name = inst.getName()
        if name in sequential:
            return unit_of(name, level), any(p.match(name.replace("\\", "")) for p in products)
        if name in boundary:
            if inst.getMaster().getName() == "fakeram_256x64":
                return unit_of(name, level), False
            return None, False
        return "logic", False

    # FORWARD AND BACKWARD UNITS
    # A logic cell belongs to the unit of the registers it feeds. One that feeds several units, or
    # only ports and partitions, belongs to the unit of the registers that drive it.
    forward = {}
    feeds_products = {}

    def walk_forward(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            name = inst.getName()
            if name in forward:
                continue
            sinks = []
            for iterm in inst.getITerms():
                if iterm.getIoType() != "OUTPUT" or iterm.getNet() is None:
                    continue
                for sink in iterm.getNet().getITerms():
                    if sink.getIoType() == "INPUT":
                        sinks.append(sink)
            pending = [s.getInst() for s in sinks
                       if endpoint(s)[0] == "logic" and s.getInst().getName() not in forward]
            if pending and not expanded:
                stack.append((inst, True))
                stack.extend((p, False) for p in pending)
                continue
            units = set()
            product_only = bool(sinks)
            for sink in sinks:
                unit, product = endpoint(sink)
                if unit == "logic":
                    units |= forward.get(sink.getInst().getName(), set())
                    product_only &= feeds_products.get(sink.getInst().getName(), False)
                else:
                    if unit is not None:
                        units.add(unit)
                    product_only &= product
            forward[name] = units
            feeds_products[name] = product_only

    backward = {}

    def walk_backward(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            name = inst.getName()
            if name in backward:
                continue
            drivers = []
            for iterm in inst.getITerms():
                if iterm.getIoType() != "INPUT" or iterm.getNet() is None:
                    continue
                for source in iterm.getNet().getITerms():
                    if source.getIoType() == "OUTPUT":
                        drivers.append(source.getInst())
            pending = [d for d in drivers if d.getName() not in sequential and not d.getMaster().isBlock()
                       and d.getName() not in backward]
            if pending and not expanded:
                stack.append((inst, True))
                stack.extend((p, False) for p in pending)
                continue
            units = set()
            for driver in drivers:
                if driver.getName() in sequential:
                    units.add(unit_of(driver.getName(), level))
                elif driver.getMaster().isBlock():
                    if driver.getMaster().getName() == "fakeram_256x64":
                        units.add(unit_of(driver.getName(), level))
                else:
                    units |= backward.get(driver.getName(), set())
            backward[name] = units

    # COUNTS
    table = defaultdict(Counter)
    for inst in cells:
        name = inst.getName()
        master = inst.getMaster().getName()
        if name in sequential:
            table[unit_of(name, level)]["flops"] += 1
            continue
        if name in clock_cells:
            unit = unit_of(name, level) if master.startswith("ICG") else "clock tree"
            table[unit]["clock cells"] += 1
            continue
        walk_forward(inst)
        units = forward[name]
        if len(units) != 1:
            walk_backward(inst)
            if len(backward[name]) == 1:
                units = backward[name]
        unit = next(iter(units)) if len(units) == 1 else "between units"
        if name.startswith("hold"):
            category = "hold cells"
        elif master.startswith(("BUF", "HB")):
            category = "buffers"
        elif feeds_products[name]:
            category = "multipliers"
        else:
            category = "other logic"
        table[unit][category] += 1

    # REPORT
    print(f"cells by unit of {level} in {path}")
    print("%-20s" % "unit" + "".join("%13s" % c for c in CATEGORIES) + "%9s" % "total")
    totals = Counter()
    order = sorted(table, key=lambda u: (u in ("clock tree", "between units"), u.endswith("(top module)"), u))
    for unit in order:
        row = table[unit]
        totals.update(row)
        print("%-20s" % unit + "".join("%13d" % row[c] for c in CATEGORIES) + "%9d" % sum(row.values()))
    print("%-20s" % "total" + "".join("%13d" % totals[c] for c in CATEGORIES) + "%9d" % sum(totals.values()))


main()
