import json
import os
import random
import re
import sys

USAGE = """usage: openroad -python -exit scripts/scan_shift.py chains LEVEL FOLDER [PARTITION=FOLDER ...] OUT.json
       python3 scripts/scan_shift.py bench CHAINS.json NETLIST TOP EXTRA OUT.v
       python3 scripts/scan_shift.py break cut|swap NETLIST OUT.v"""

PARTITIONS = {"u_frontend": "frontend", "u_lane_0": "lane", "u_lane_1": "lane", "u_lane_2": "lane", "u_lane_3": "lane"}
CHAINS = {"lane": 2, "frontend": 2, "integrator": 12}


# CHAINS IN THE DATABASE
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def output_of(inst):
    return next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)


def follow(net, depth=0):
    """The next element after a net: ("flop", inst), ("block", inst, index), ("port", name), or through
    a buffer or inverter ("buffer", inst, inverts). Returns a list of steps up to the element."""
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if pin == "SI" and is_scan_flop(inst):
            return [("flop", inst)]
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if inst.getMaster().isBlock() and match:
            return [("block", inst, int(match.group(1)))]
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return [("port", bterm.getName())]
    if depth > 40:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if not iterm.isInputSignal() or not name.startswith(("BUF", "HB", "INV", "CKINV")):
            continue
        output = output_of(inst)
        if output is None or output.getNet() is None:
            continue
        rest = follow(output.getNet(), depth + 1)
        if rest is not None:
            return [("buffer", inst, "INV" in name)] + rest
    return None


def trace(block, index, partitions):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return {"error": f"scan_in[{index}] missing or unconnected"}
    net, own, flops, inversions, blocks, seen = start.getNet(), 0, 0, 0, [], set()
    while True:
        steps = follow(net)
        if steps is None:
            return {"error": f"scan_in[{index}] ends after {flops} flops at net {net.getName()}"}
        for step in steps[:-1]:
            inversions += step[2]
        last = steps[-1]
        if last[0] == "port":
            if last[1] != f"scan_out[{index}]":
                return {"error": f"scan_in[{index}] reaches {last[1]}"}
            return {"length": flops, "own": own, "inversions": inversions, "blocks": blocks}
        inst = last[1]
        if inst.getName() in seen:
            return {"error": f"scan_in[{index}] loops at {inst.getName()}"}
        seen.add(inst.getName())
        if last[0] == "flop":
            own += 1
            flops += 1
            inversions += 1
            output = inst.findITerm("QN")
        else:
            inner = partitions.get(PARTITIONS.get(inst.getName()), {}).get(last[2])
            if inner is None or "error" in inner:
                return {"error": f"scan_in[{index}] enters {inst.getName()} chain {last[2]}, which is not traced"}
            flops += inner["length"]
            inversions += inner["inversions"]
            blocks.append(f"{inst.getName()}:{last[2]}")
            output = inst.findITerm(f"scan_out[{last[2]}]")
        if output is None or output.getNet() is None:
            return {"error": f"scan_in[{index}] stops at {inst.getName()}, whose output is unconnected"}
        net = output.getNet()


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def chains(args):
    level, folder, *partition_args, out = args
    partitions = {}
    for entry in partition_args:
        name, path = entry.split("=", 1)
        block = read_block(os.path.join(path, "layout", "final.odb"))
        partitions[name] = {index: trace(block, index, {}) for index in range(CHAINS[name])}
    block = read_block(os.path.join(folder, "layout", "final.odb"))
    found = {index: trace(block, index, partitions) for index in range(CHAINS[level])}
    flops = sum(1 for inst in block.getInsts() if is_scan_flop(inst))
    with open(out, "w") as handle:
        json.dump({"level": level, "chains": found, "scan_flops": flops}, handle, indent=1)
    failed = False
    for index, chain in found.items():
        if "error" in chain:
            print(f"SCAN ERROR chain {index}: {chain['error']}")
            failed = True
        else:
            through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
            print(f"chain {index:>2}: {chain['length']:>5} flops, {chain['inversions']:>5} inversions{through}")
    on_chains = sum(chain.get("own", 0) for chain in found.values())
    print(f"{on_chains} of the level's own {flops} scan flops are on its chains")
    if on_chains != flops:
        print("SCAN ERROR some scan flops are on no chain")
        failed = True
    return 1 if failed else 0


# TESTBENCH
# The pattern is driven and read on the falling edge, half a period away from the shifting edge.
BENCH = """`timescale 1ns/1ps
module scan_shift_bench;
  localparam integer CHAINS = {chains};
  localparam integer CYCLES = {cycles};
  localparam integer EXPECTED = {expected};

  reg clk = 0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  reg pattern [0:CHAINS*CYCLES-1];
  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer errors = 0;
  integer compared = 0;
  integer cycle;
  integer chain;
  reg expected;

  {top} dut (
{connections}
  );

  always #5 clk = ~clk;

  initial begin
{setup}
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain*CYCLES + cycle];
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle % 1000 == 999) begin
        $display("shift cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush;
      end

      // After the edge of cycle c the last flop of a chain of length L holds bit c - L + 1.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain*CYCLES + cycle - length[chain] + 1] ^ inverted[chain][0];
          compared = compared + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 10) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end
    $display("SCAN RESULT %0d bits compared, %0d errors", compared, errors);
    if (errors == 0 && compared == EXPECTED) begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
"""


def ports_of(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"SCAN ERROR module {top} not found in {netlist}")
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def bench(args):
    chains_path, netlist, top, extra, out = args
    found = json.load(open(chains_path))["chains"]
    count = len(found)
    extra = int(extra)
    broken = [index for index, chain in found.items() if "error" in chain]
    if broken:
        raise SystemExit(f"SCAN ERROR chains {broken} are not traced")
    cycles = max(chain["length"] for chain in found.values()) + extra
    ports = ports_of(netlist, top)
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise SystemExit(f"SCAN ERROR {top} has no port {name}")
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("clk", "apb_clk"):
            signal = "clk"
        elif name == "scan_en":
            signal = "1'b1"
        elif name in ("scan_in", "scan_out"):
            signal = name
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    generator = random.Random(7)
    setup = []
    for index, chain in sorted(found.items(), key=lambda item: int(item[0])):
        setup.append(f"    length[{index}] = {chain['length']};")
        setup.append(f"    inverted[{index}] = {chain['inversions'] % 2};")

    pattern_file = os.path.splitext(out)[0] + ".pattern"
    with open(pattern_file, "w") as handle:
        for index in range(count):
            handle.write("".join(f"{generator.randint(0, 1)}\n" for _ in range(cycles)))
    setup.append(f'    $readmemb("{os.path.abspath(pattern_file)}", pattern);')
    expected = sum(cycles - chain["length"] + 1 for chain in found.values())
    text = BENCH.format(chains=count, cycles=cycles, expected=expected, top=top, connections=",\n".join(connections),
                        setup="\n".join(setup))
    with open(out, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from " + chains_path + "\n" + text)
    print(f"bench: {count} chains, {cycles} cycles")
    return 0


# BROKEN NETLISTS
def break_netlist(args):
    kind, netlist, out = args
    text = open(netlist).read()
    links = list(re.finditer(r"\.SI\(([^()]*)\)", text))
    if len(links) < 2:
        raise SystemExit(f"SCAN ERROR {netlist} has no scan links to break")
    middle = len(links) // 2
    if kind == "cut":
        first = links[middle]
        text = text[:first.start()] + ".SI()" + text[first.end():]
        print(f"cut the SI link {first.group(1).strip()} at offset {first.start()}")
    elif kind == "swap":
        first, second = links[middle], links[middle + 1]
        text = (text[:first.start()] + f".SI({second.group(1)})" + text[first.end():second.start()]
                + f".SI({first.group(1)})" + text[second.end():])
        print(f"swapped the SI links {first.group(1).strip()} and {second.group(1).strip()}")
    else:
        raise SystemExit(USAGE)
    with open(out, "w") as handle:
        handle.write(text)
    return 0


def main(argv):
    if len(argv) < 2:
        print(USAGE)
        return 2
    command, args = argv[1], argv[2:]
    if command == "chains" and len(args) >= 3:
        return chains(args)
    if command == "bench" and len(args) == 5:
        return bench(args)
    if command == "break" and len(args) == 3:
        return break_netlist(args)
    print(USAGE)
    return 2


sys.exit(main(sys.argv))
