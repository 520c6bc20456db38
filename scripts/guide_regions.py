#!/usr/bin/env python3
"""Global-route guides of the top by region and layer, counted in routing-cell crossings."""
import argparse
import collections
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def region(x, y, east, spine, band):
    if x >= east:
        return "east column"
    if spine[0] <= y <= spine[1]:
        return "spine"
    if y < band:
        return "south band"
    return "everything else"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="route.guide written by global routing")
    parser.add_argument("--cell", type=float, default=0.57, help="routing cell in um")
    parser.add_argument("--east", type=float, default=448.5, help="west edge of the east column in um")
    parser.add_argument("--spine", type=float, nargs=2, default=(114.0, 127.0), help="spine's south and north in um")
    parser.add_argument("--band", type=float, default=23.004, help="top of the south band in um")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()

    counts = collections.Counter()
    boxes = 0
    with open(args.guides) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) / args.dbu for value in fields[:4])
            steps = max(1, round(max(x1 - x0, y1 - y0) / args.cell))
            for step in range(steps):
                x = x0 + (x1 - x0) * (step + 0.5) / steps
                y = y0 + (y1 - y0) * (step + 0.5) / steps
                counts[(region(x, y, args.east, args.spine, args.band), fields[4])] += 1
            boxes += 1
    if boxes == 0:
        print(f"GUIDES ERROR no guide on {', '.join(LAYERS)} in {args.guides}")
        return 1

    regions = ["east column", "spine", "south band", "everything else"]
    print("layer " + "  ".join(f"{name:>15}" for name in regions))
    for layer in LAYERS:
        print(f"{layer:5} " + "  ".join(f"{counts[(name, layer)]:15d}" for name in regions))
    totals = [sum(counts[(name, layer)] for layer in LAYERS) for name in regions]
    print("total " + "  ".join(f"{total:15d}" for total in totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())
