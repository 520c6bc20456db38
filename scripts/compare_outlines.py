#!/usr/bin/env python3
"""Both outlines side by side, from their sign-off folders and channel-use tables.

Reads, for each outline, the sign-off run's report.json (the clocks and ir checks' items) and
its timing tables timing/MODE/CORNER/sta.tsv (the slack rows of every endpoint), and the
channel_use.csv that scripts/channel_use.py writes. It prints, for each outline:

- setup and hold WNS and TNS at each mode and corner (TNS: the sum of the negative slacks of
  the table's endpoints),
- the worst setup and hold slack at each interface's ports (ing, axi, apb, scan, irq and the
  clocks' ports), over the corners of the function mode, with the port and corner,
- the port-register skew at each corner, the IR drop of each rail, and
- the use of each routing layer in each channel and in the east column.

A missing folder, table, check item or column stops the script with an error: nothing is
taken as zero.

usage: compare_outlines.py --outline NAME=SIGNOFF_FOLDER,CHANNEL_CSV [--outline ...]
"""
import argparse
import csv
import json
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
INTERFACES = ["ing", "axi", "apb", "scan", "irq"]


def fail(message):
    print(f"COMPARE ERROR {message}")
    sys.exit(1)


def interface_of(port):
    name = port.split("[")[0]
    for prefix in INTERFACES:
        if name == prefix or name.startswith(prefix + "_"):
            return prefix
    return "other"


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"{path} line {number}: a slack row with {len(fields)} columns")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path} line {number}: slack '{fields[4]}' is not a number")
            kind = "setup" if fields[1] == "max" else "hold" if fields[1] == "min" else None
            if kind is None:
                fail(f"{path} line {number}: unknown slack kind '{fields[1]}'")
            rows.append((kind, slack, fields[5], fields[6]))
    if not any(r[0] == "setup" for r in rows) or not any(r[0] == "hold" for r in rows):
        fail(f"{path} has no setup or no hold rows")
    return rows


def port_of(pin):
    return None if "/" in pin else pin


def outline_figures(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        data = json.load(handle)
    timing = {}
    interfaces = {}
    for mode in MODES:
        for corner in CORNERS:
            rows = read_slacks(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
            entry = {}
            for kind in ("setup", "hold"):
                slacks = [r[1] for r in rows if r[0] == kind]
                entry[kind] = (min(slacks), sum(s for s in slacks if s < 0), len(slacks))
            timing[(mode, corner)] = entry
            if mode != "func":
                continue
            for kind, slack, endpoint, startpoint in rows:
                for port in (port_of(endpoint), port_of(startpoint)):
                    if port is None:
                        continue
                    key = (interface_of(port), kind)
                    if key not in interfaces or slack < interfaces[key][0]:
                        interfaces[key] = (slack, port, corner)
    checks = data.get("checks", {})
    skew = {}
    for item in checks.get("clocks", {}).get("items", []):
        parts = item["name"].split("/")
        if parts[0] == "port_skew" and len(parts) == 4 and parts[1] == "func":
            skew[(parts[2], parts[3])] = item["text"].split(" (")[0]
    ir = {}
    for item in checks.get("ir", {}).get("items", []):
        if item["name"].startswith("drop/"):
            ir[item["name"][5:]] = item["text"]
    if len(skew) != 6:
        fail(f"{report}: {len(skew)} port-skew items of the function mode, not 6")
    if set(ir) != {"VDD", "VSS"}:
        fail(f"{report}: IR items for {sorted(ir)}, not VDD and VSS")
    return data.get("verdict"), timing, interfaces, skew, ir


def read_channels(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            table[(row["region"], row["layer"])] = float(row["use_percent"])
    if not table:
        fail(f"{path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--outline", action="append", required=True, help="NAME=SIGNOFF_FOLDER,CHANNEL_CSV")
    args = parser.parse_args()
    outlines = []
    for entry in args.outline:
        name, _, paths = entry.partition("=")
        folder, _, channels = paths.partition(",")
        if not folder or not channels:
            fail(f"--outline {entry}: give NAME=SIGNOFF_FOLDER,CHANNEL_CSV")
        outlines.append((name, folder, outline_figures(folder), read_channels(channels)))
    names = [o[0] for o in outlines]
    ps = lambda value: f"{value * 1000:+.1f}"

    print("Sources: " + "; ".join(f"{name} {folder}" for name, folder, _, _ in outlines))
    print("Verdicts: " + "; ".join(f"{name} {figs[0]}" for name, _, figs, _ in outlines))
    print()
    print("Timing (ps): setup WNS / TNS, hold WNS / TNS (the table's setup and hold endpoints)")
    print(f"{'mode corner':14}" + "".join(f"{name:>44}" for name in names))
    for mode in MODES:
        for corner in CORNERS:
            cells = []
            for _, _, figs, _ in outlines:
                entry = figs[1][(mode, corner)]
                (sw, st, sn), (hw, ht, hn) = entry["setup"], entry["hold"]
                cells.append(f"{ps(sw)} / {ps(st)}, {ps(hw)} / {ps(ht)} ({sn}, {hn})")
            print(f"{mode + ' ' + corner:14}" + "".join(f"{c:>44}" for c in cells))
    print()
    print("Worst slack at each interface's ports, function mode, over SS, TT and FF (ps)")
    for interface in INTERFACES + ["other"]:
        for kind in ("setup", "hold"):
            cells = []
            for _, _, figs, _ in outlines:
                value = figs[2].get((interface, kind))
                cells.append("no path" if value is None else f"{ps(value[0])} {value[1]} {value[2]}")
            if all(c == "no path" for c in cells):
                continue
            print(f"{interface + ' ' + kind:14}" + "".join(f"{c:>44}" for c in cells))
    print()
    print("Port-register skew, function mode")
    for corner in CORNERS:
        for clock in ("clk", "apb_clk"):
            cells = [figs[3][(corner, clock)] for _, _, figs, _ in outlines]
            print(f"{corner + ' ' + clock:14}" + "".join(f"{c:>44}" for c in cells))
    print()
    print("Static IR drop by rail (sign-off ir check)")
    for rail in ("VDD", "VSS"):
        for name, _, figs, _ in outlines:
            print(f"{rail:5} {name:10} {figs[4][rail]}")
    print()
    print("Routing use by layer (% of the tracks in the region; scripts/channel_use.py)")
    regions = []
    for _, _, _, table in outlines:
        for region, _ in table:
            if region not in regions:
                regions.append(region)
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    print(f"{'region':16}{'outline':10}" + "".join(f"{layer:>7}" for layer in layers))
    for region in regions:
        for name, _, _, table in outlines:
            values = [table.get((region, layer)) for layer in layers]
            print(f"{region:16}{name:10}" + "".join("      -" if v is None else f"{v:7.1f}" for v in values))


if __name__ == "__main__":
    main()
