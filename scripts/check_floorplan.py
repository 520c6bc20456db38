import fnmatch
import os
import re
import sys

import odb

USAGE = "usage: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE SETTINGS [--unstitched] [--offset=UM]"

# TARGETS
# Utilization is checked from global placement onwards, before repair and the clock tree add
# their 8 to 24% of cell area, so it is held to the target within 6 points either way.
UTILIZATION_TOLERANCE = 0.06
SRAM = "fakeram_256x64"
SRAM_CHANNEL_MIN = 12.0
PARTITION_CHANNEL_MAX = 12.0
SPINE_MAX = 12.0

LEVELS = {
    "lane": {
        "utilization": 0.53,
        "layers": ("M2", "M5"),
        "chains": 2,
        "sides": [("*", {"south"})],
    },
    "frontend": {
        "utilization": 0.52,
        "layers": ("M2", "M5"),
        "chains": 2,
        "sides": [
            ("ing_*", {"west"}),
            ("pix_*", {"east"}), ("anc_*", {"east"}), ("lb_*", {"east"}),
            ("cfg_*", {"east"}), ("evt_*", {"east"}),
            ("*", {"north", "south", "east", "west"}),
        ],
    },
    "integrator": {
        "utilization": None,
        "layers": ("M2", "M7"),
        "chains": 12,
        "sides": [
            ("ing_*", {"west"}),
            ("axi_*", {"east"}),
            ("*", {"south"}),
        ],
    },
}


class Report:
    def __init__(self):
        self.failed = []

    def item(self, group, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {group:<12} {text}")
        if not ok:
            self.failed.append(group)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def edge_of(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


# UTILIZATION
def check_utilization(block, target, report):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        used += box.getDX() * box.getDY()
    utilization = used / core_area
    if target is None:
        report.item("utilization", True, f"{utilization:.1%} of the core (no target at this level)")
        return
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    report.item("utilization", ok, f"{utilization:.1%} of the core against {target:.0%} +- {UTILIZATION_TOLERANCE:.0%}")


# KEEP-OUTS AND HALOS
def check_keepouts(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    crowded = []
    for row in block.getRows():
        row_box = row.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if overlap(row_box.xMin(), row_box.xMax(), box.xMin() - halo_x + 1, box.xMax() + halo_x - 1) and \
               overlap(row_box.yMin(), row_box.yMax(), box.yMin() - halo_y + 1, box.yMax() + halo_y - 1):
                crowded.append(f"{row.getName()} at {macro.getName()}")
    report.item("keep-out", not crowded,
                f"rows keep {um(halo_x, block):.2f} x {um(halo_y, block):.2f} um from {len(macros)} macros"
                + (f"; too close: {crowded[:3]}" if crowded else ""))
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        for macro in macros:
            mbox = macro.getBBox()
            if mbox.xMin() < cx < mbox.xMax() and mbox.yMin() < cy < mbox.yMax():
                inside.append(f"{inst.getName()} in {macro.getName()}")
    if not legalized(block):
        report.item("keep-out", True, f"global placement only: {len(inside)} cells over macros before legalization")
        return
    report.item("keep-out", not inside, "no standard cell placed over a macro"
                + (f"; over: {inside[:3]} of {len(inside)}" if inside else ""))


def legalized(block):
    rows = block.getRows()
    if not rows:
        return False
    bottoms = {row.getBBox().yMin() for row in rows}
    site = rows[0].getSite().getWidth()
    origin = rows[0].getBBox().xMin()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if y not in bottoms or (x - origin) % site:
            return False
    return True


def blocked_fraction(block, x0, y0, x1, y1):
    if x1 <= x0 or y1 <= y0:
        return 1.0
    covered = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        covered += overlap(x0, x1, box.xMin(), box.xMax()) * overlap(y0, y1, box.yMin(), box.yMax())
    return covered / ((x1 - x0) * (y1 - y0))


# PIN SIDES
# The offset is how far north of the base's origin the block's origin lies (23.004 um on the
# revised outline). West and east pins are held to the base's northern nine tenths in the chip's
# frame, since they keep their chip positions when the south band is ceded.
def check_pins(block, rules, level, offset, report):
    die = block.getDieArea()
    shift = round(offset * block.getDbUnitsPerMicron())
    band_top = die.yMin() - shift + (die.dy() + shift) / 10
    wrong, loose = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        allowed = next(sides for pattern, sides in rules if fnmatch.fnmatchcase(name, pattern))
        for pin in pins:
            box = pin.getBBox()
            sides = edge_of(box, die)
            if not set(sides) & allowed:
                wrong.append(f"{name} on {sides or 'no edge'}")
            if level == "integrator" and set(sides) & {"west", "east"} and box.yMin() < band_top:
                loose.append(name)
    count = len(block.getBTerms())
    report.item("pins", not wrong, f"{count} pins on their sides" + (f"; wrong: {wrong[:4]} of {len(wrong)}" if wrong else ""))
    if level == "integrator":
        frame = f" of the base outline, whose origin is {offset:.3f} um further south" if offset else ""
        report.item("pins", not loose, f"west and east pins lie in the northern nine tenths{frame}"
                    + (f"; below: {loose[:4]} of {len(loose)}" if loose else ""))


# MACROS
def check_srams(block, level, report):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in srams if inst.getOrient() not in ("R0", "MY")]
    report.item("orientation", not bad, f"{len(srams)} SRAMs unrotated (R0 or MY)" + (f"; turned: {bad}" if bad else ""))
    if level != "lane":
        return
    # An MY macro has its pins on its east edge, and faces an R0 macro to its east.
    paired, channels, problems = set(), [], []
    for west in [inst for inst in srams if inst.getOrient() == "MY"]:
        wbox = west.getBBox()
        facing = [inst for inst in srams if inst.getOrient() == "R0" and inst.getBBox().xMin() >= wbox.xMax()
                  and overlap(wbox.yMin(), wbox.yMax(), inst.getBBox().yMin(), inst.getBBox().yMax()) > wbox.getDY() // 2]
        if not facing:
            problems.append(f"{west.getName()} faces no R0 SRAM")
            continue
        east = min(facing, key=lambda inst: inst.getBBox().xMin())
        channel = um(east.getBBox().xMin() - wbox.xMax(), block)
        channels.append(channel)
        paired.update((west.getName(), east.getName()))
        if channel < SRAM_CHANNEL_MIN:
            problems.append(f"{west.getName()} and {east.getName()} {channel:.2f} um apart")
        covered = blocked_fraction(block, wbox.xMax(), max(wbox.yMin(), east.getBBox().yMin()),
                                   east.getBBox().xMin(), min(wbox.yMax(), east.getBBox().yMax()))
        if covered < 0.8:
            problems.append(f"channel of {west.getName()} only {covered:.0%} blocked")
    lonely = [inst.getName() for inst in srams if inst.getName() not in paired]
    ok = not problems and not lonely
    detail = f"{len(channels)} R0/MY pairs, pin channels {min(channels, default=0):.2f} um or more, soft-blocked"
    report.item("sram pairs", ok, detail + (f"; {problems[:3]}" if problems else "") + (f"; unpaired {lonely}" if lonely else ""))


def check_partitions(block, report):
    insts = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    names = ["u_frontend", "u_lane_0", "u_lane_1", "u_lane_2", "u_lane_3"]
    missing = [name for name in names if name not in insts]
    if missing:
        report.item("partitions", False, f"missing {missing}")
        return
    expected = {"u_frontend": "R0", "u_lane_0": "R0", "u_lane_1": "MX", "u_lane_2": "R0", "u_lane_3": "MX"}
    bad = [f"{name} {insts[name].getOrient()}" for name in names if insts[name].getOrient() != expected[name]]
    report.item("orientation", not bad, "front end and northern lanes R0, southern lanes MX" + (f"; found {bad}" if bad else ""))
    box = {name: insts[name].getBBox() for name in names}
    gaps = {
        "front end to lane 0": box["u_lane_0"].xMin() - box["u_frontend"].xMax(),
        "front end to lane 1": box["u_lane_1"].xMin() - box["u_frontend"].xMax(),
        "lane 0 to lane 2": box["u_lane_2"].xMin() - box["u_lane_0"].xMax(),
        "lane 1 to lane 3": box["u_lane_3"].xMin() - box["u_lane_1"].xMax(),
        "spine west": box["u_lane_0"].yMin() - box["u_lane_1"].yMax(),
        "spine east": box["u_lane_2"].yMin() - box["u_lane_3"].yMax(),
    }
    limit = {"spine west": SPINE_MAX, "spine east": SPINE_MAX}
    wide = [f"{name} {um(gap, block):.3f} um" for name, gap in gaps.items()
            if not 0 <= um(gap, block) <= limit.get(name, PARTITION_CHANNEL_MAX)]
    widest = max(um(gap, block) for gap in gaps.values())
    report.item("channels", not wide, f"channels between partitions at most {widest:.3f} um" + (f"; {wide}" if wide else ""))
    open_channels = []
    for name, (x0, y0, x1, y1) in {
        "spine": (box["u_lane_1"].xMin(), box["u_lane_1"].yMax(), box["u_lane_3"].xMax(), box["u_lane_0"].yMin()),
        "front end channel": (box["u_frontend"].xMax(), box["u_lane_1"].yMin(), box["u_lane_0"].xMin(), box["u_lane_0"].yMax()),
        "column channel": (box["u_lane_1"].xMax(), box["u_lane_1"].yMin(), box["u_lane_2"].xMin(), box["u_lane_2"].yMax()),
    }.items():
        covered = blocked_fraction(block, x0, y0, x1, y1)
        if covered < 0.8:
            open_channels.append(f"{name} {covered:.0%}")
    frontend = insts["u_frontend"]
    apart = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("ing_") or not bterm.getBPins():
            continue
        iterm = frontend.findITerm(bterm.getName())
        pin = bterm.getBPins()[0].getBBox()
        if iterm is None or abs((pin.yMin() + pin.yMax()) - (iterm.getBBox().yMin() + iterm.getBBox().yMax())) > 2:
            apart.append(bterm.getName())
    report.item("pins", not apart, "ingress pins level with the front end's ingress pins"
                + (f"; off: {apart[:4]} of {len(apart)}" if apart else ""))
    report.item("keep-out", not open_channels, "spine and channels soft-blocked for repeaters only"
                + (f"; open: {open_channels}" if open_channels else ""))
    unshielded = []
    for name in names:
        pbox = box[name]
        for layer in ("M2", "M3", "M4", "M5"):
            area = 0
            for obstruction in block.getObstructions():
                obox = obstruction.getBBox()
                if obox.getTechLayer().getName() == layer:
                    area += overlap(pbox.xMin(), pbox.xMax(), obox.xMin(), obox.xMax()) * \
                        overlap(pbox.yMin(), pbox.yMax(), obox.yMin(), obox.yMax())
            if area < 0.9 * pbox.getDX() * pbox.getDY():
                unshielded.append(f"{name} {layer}")
    report.item("layers", not unshielded, "M2 to M5 obstructed over every partition"
                + (f"; open: {unshielded[:4]}" if unshielded else ""))


# SCAN CHAINS
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def clock_root(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getMTerm().getName() in ("A", "CLK"):
                    return clock_root(pin, depth + 1)
    return None


def next_link(net, depth=0):
    """The next chain element after a net: a scan flop, a partition or a scan output, through buffers."""
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if pin == "SI" and is_scan_flop(inst):
            return inst, inst.findITerm("QN")
        if inst.getMaster().isBlock() and pin.startswith("scan_in"):
            return inst, inst.findITerm(pin.replace("scan_in", "scan_out"))
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    if ports:
        return ports[0], None
    if depth < 40:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
                output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
                if output.getNet() is not None:
                    found = next_link(output.getNet(), depth + 1)
                    if found is not None:
                        return found
    return None


def check_chains(block, expected, level, allow_unstitched, report):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    synchronizers = {inst.getName() for inst in block.getInsts()
                     if re.search(r"(first|second)_stage", inst.getName())}
    chains, broken = {}, []
    stitched = False
    for index in range(expected):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            broken.append(f"scan_in[{index}] missing")
            continue
        net, members, end = start.getNet(), [], None
        while net is not None:
            link = next_link(net)
            if link is None:
                break
            element, output = link
            if isinstance(element, str):
                end = element if members else None
                break
            if element in members:
                break
            stitched = True
            members.append(element)
            net = output.getNet() if output is not None else None
        if end != f"scan_out[{index}]":
            broken.append(f"scan_in[{index}] ends at {end or 'nothing'}")
        chains[index] = members
    if not stitched:
        report.item("scan", allow_unstitched, f"unstitched: no scan input reaches a flop ({len(flops)} scan flops)")
        return
    complete = expected - len(broken)
    report.item("scan", not broken, f"{complete} of {expected} chains run from scan_in to scan_out"
                + (f"; {broken[:4]}" if broken else ""))
    on_chains = sum(1 for members in chains.values() for m in members if not m.getMaster().isBlock())
    report.item("scan", on_chains == len(flops), f"{on_chains} of {len(flops)} scan flops on a chain")
    caught = [m.getName() for members in chains.values() for m in members if m.getName() in synchronizers]
    report.item("scan", not caught, "no chain passes or ends on a synchronizer stage" + (f"; {caught[:3]}" if caught else ""))
    if level == "integrator":
        mixed = []
        for index, members in chains.items():
            roots = {clock_root(m.findITerm("CLK")) for m in members if not m.getMaster().isBlock()}
            want = {"apb_clk"} if index == 11 else {"clk"}
            if roots - want:
                mixed.append(f"chain {index} on {sorted(roots, key=str)}")
        report.item("scan", not mixed, "chain 11 holds apb_clk flops and the others clk flops" + (f"; {mixed}" if mixed else ""))


# MACROS AND SUPPLIES
def check_macros(block, report):
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        if not inst.isFixed():
            problems.append(f"{inst.getName()} not fixed")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            problems.append(f"{inst.getName()} outside the die")
        for other in macros[index + 1:]:
            obox = other.getBBox()
            if overlap(box.xMin(), box.xMax(), obox.xMin(), obox.xMax()) and \
               overlap(box.yMin(), box.yMax(), obox.yMin(), obox.yMax()):
                problems.append(f"{inst.getName()} overlaps {other.getName()}")
    report.item("macros", not problems, f"{len(macros)} macros fixed inside the die, none overlapping"
                + (f"; {problems[:4]}" if problems else ""))


def check_supplies(block, report):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    gridless = [net.getName() for net in block.getNets()
                if net.getSigType() in ("POWER", "GROUND") and not net.getSWires()]
    report.item("supplies", not loose and not gridless, "every supply pin on its net, every supply net on a grid"
                + (f"; loose: {loose[:4]} of {len(loose)}" if loose else "")
                + (f"; no grid: {gridless}" if gridless else ""))


# ROUTING LAYERS
def check_layers(block, settings, wanted, report):
    given = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.item("layers", given == wanted, f"flow routes {given[0]} to {given[1]}, target {wanted[0]} to {wanted[1]}")
    top = int(wanted[1][1:])
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if int(box.getTechLayer().getName()[1:]) > top and bterm.getSigType() not in ("POWER", "GROUND"):
                    high.add(bterm.getName())
    report.item("layers", not high, f"signal pins on {wanted[1]} or below" + (f"; above: {sorted(high)[:4]}" if high else ""))


def main(argv):
    args = [arg for arg in argv[1:] if not arg.startswith("--")]
    offsets = [arg.split("=", 1)[1] for arg in argv[1:] if arg.startswith("--offset=")]
    if len(args) != 3 or args[0] not in LEVELS:
        print(USAGE)
        return 2
    offset = float(offsets[-1]) if offsets else 0.0
    level, database, settings_path = args
    for path in (database, settings_path):
        if not os.path.isfile(path):
            print(f"FLOORPLAN FAIL: {path} is missing")
            return 1
    rules = LEVELS[level]
    settings = read_settings(settings_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    report = Report()
    print(f"floorplan check of {level}: {database} with {settings_path}")

    check_utilization(block, rules["utilization"], report)
    check_keepouts(block, settings, report)
    check_pins(block, rules["sides"], level, offset, report)
    check_srams(block, level, report)
    if level == "integrator":
        check_partitions(block, report)
    check_macros(block, report)
    check_supplies(block, report)
    check_chains(block, rules["chains"], level, "--unstitched" in argv, report)
    check_layers(block, settings, rules["layers"], report)

    if report.failed:
        print(f"FLOORPLAN FAIL: {', '.join(sorted(set(report.failed)))}")
        return 1
    print("FLOORPLAN PASS")
    return 0


sys.exit(main(sys.argv))
