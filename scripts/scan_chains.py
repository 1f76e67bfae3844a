#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a placed netlist
# ============================================================================

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Cells on a chain: the input pin followed, the output pin, and inversion
# ----------------------------------------------------------------------------
LINKS = [
    (re.compile(r"^SDF[HL]x\d+_ASAP7_75t_"), "SI", "QN", True, "flop"),
    (re.compile(r"^DLLx\d+_ASAP7_75t_"),     "D",  "Q",  False, "latch"),
    (re.compile(r"^DHLx\d+_ASAP7_75t_"),     "D",  "Q",  False, "latch"),
    (re.compile(r"^(BUF|HB\d)x\w+_ASAP7_75t_"), "A", "Y", False, "buffer"),
    (re.compile(r"^INVx\w+_ASAP7_75t_"),     "A",  "Y",  True,  "inverter"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)


def strip(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


# Bits of a port connection, bit 0 first
def bus(nets):
    nets = nets.strip()
    if nets.startswith("{"):
        return [strip(net) for net in reversed(nets.strip("{}").split(","))]
    return [strip(nets)]


def read_netlist(path, blocks):
    text = open(path).read()
    body = text[text.index(");") + 2:]

    # Loads on chain pins, by net: (instance, master, output net, inverts,
    # kind, flops)
    loads = {}
    cells = 0
    scan_flops = 0
    plain_flops = 0
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells += 1
        connections = {pin: net for pin, net in PIN.findall(pins)}

        # A hardened partition passes chain i from scan_in[i] to scan_out[i]
        if master in blocks:
            inputs = bus(connections.get("scan_in", ""))
            outputs = bus(connections.get("scan_out", ""))
            for chain, summary in enumerate(blocks[master]["chains"]):
                if chain < len(inputs) and chain < len(outputs):
                    loads.setdefault(inputs[chain], []).append(
                        ("%s chain %d" % (name, chain), master, outputs[chain],
                         summary["inverting"], "partition", summary))
            scan_flops += blocks[master]["scan_flops"]
            plain_flops += blocks[master]["plain_flops"]
            continue

        if LINKS[0][0].match(master):
            scan_flops += 1
        elif master.startswith("DFF"):
            plain_flops += 1
        for kind in LINKS:
            if not kind[0].match(master):
                continue
            if kind[1] in connections and kind[2] in connections:
                loads.setdefault(strip(connections[kind[1]]), []).append(
                    (name, master, strip(connections[kind[2]]), kind[3], kind[4], 1))
            break

    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(strip(source), []).append(strip(target))
    return loads, aliases, cells, scan_flops, plain_flops


# Every way from net through buffers and inverters to the next flop, latch
# or the goal port. A fork is normal here, because a flop's QN also feeds
# logic, but more than one way on is a broken chain.
def next_links(loads, aliases, net, goal, path, found, depth=0):
    if depth > 64:
        return
    nets = [net] + aliases.get(net, [])
    if goal in nets:
        found.append((path, None))
    for each in nets:
        for load in loads.get(each, []):
            kind = load[4]
            if kind in ("buffer", "inverter"):
                next_links(loads, aliases, load[2], goal, path + [load], found, depth + 1)
            else:
                found.append((path, load))


def trace(loads, aliases, chain, in_port, out_port):
    net = "%s[%d]" % (in_port, chain)
    goal = "%s[%d]" % (out_port, chain)
    counts = {"flop": 0, "latch": 0, "buffer": 0, "inverter": 0, "partition": 0}
    inverted = False
    seen = set()
    while True:
        if net in seen:
            return counts, inverted, "loops at net %s" % net
        seen.add(net)
        found = []
        next_links(loads, aliases, net, goal, [], found)
        if not found:
            return counts, inverted, "stops at net %s after %d flops" % (net, counts["flop"])
        if len(found) > 1:
            names = ", ".join(link[0] if link else "port " + goal for _, link in found[:4])
            return counts, inverted, "forks at net %s into %s" % (net, names)
        path, link = found[0]
        for hop in path:
            counts[hop[4]] += 1
            inverted ^= hop[3]
        if link is None:
            return counts, inverted, None
        if link[4] == "partition":
            counts["partition"] += 1
            counts["flop"] += link[5]["flops"]
            counts["latch"] += link[5]["latches"]
        else:
            counts[link[4]] += 1
        inverted ^= bool(link[3])
        net = link[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("summary")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=SUMMARY of a partition traced before")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    args = parser.parse_args()

    blocks = {}
    for block in args.block:
        module, summary = block.split("=", 1)
        blocks[module] = json.load(open(summary))
    loads, aliases, cells, scan_flops, plain_flops = read_netlist(args.netlist, blocks)
    if cells == 0:
        sys.exit("scan_chains: no cells read from %s" % args.netlist)

    lengths = []
    latches = []
    inversions = []
    errors = 0
    for chain in range(args.chains):
        counts, inverted, error = trace(loads, aliases, chain, args.in_port, args.out_port)
        if error:
            print("scan_chains: chain %d %s" % (chain, error))
            errors += 1
            continue
        print("chain %d  flops %5d  partitions %d  lockup latches %d  buffers %d  "
              "inverters %d  %s"
              % (chain, counts["flop"], counts["partition"], counts["latch"],
                 counts["buffer"], counts["inverter"],
                 "inverting" if inverted else "non-inverting"))
        lengths.append(counts["flop"])
        latches.append(counts["latch"])
        inversions.append(int(inverted))
    if errors:
        sys.exit("scan_chains: %d of %d chains broken in %s" % (errors, args.chains, args.netlist))

    print("scan flops %d, on chains %d, flops without scan %d"
          % (scan_flops, sum(lengths), plain_flops))
    if scan_flops != sum(lengths) or plain_flops:
        sys.exit("scan_chains: not every flop is on a chain in %s" % args.netlist)

    with open(args.include, "w") as out:
        out.write("localparam integer CHAINS = %d;\n" % args.chains)
        out.write("localparam integer MAX_LENGTH = %d;\n" % max(lengths))
        out.write("localparam [32*%d-1:0] LENGTHS = {%s};\n"
                  % (args.chains, ", ".join("32'd%d" % n for n in reversed(lengths))))
        out.write("localparam [%d:0] INVERSIONS = %d'b%s;\n"
                  % (args.chains - 1, args.chains, "".join(str(b) for b in reversed(inversions))))

    with open(args.summary, "w") as out:
        json.dump({"scan_flops": scan_flops, "plain_flops": plain_flops,
                   "chains": [{"flops": n, "latches": l, "inverting": i}
                              for n, l, i in zip(lengths, latches, inversions)]},
                  out, indent=1)


if __name__ == "__main__":
    main()
