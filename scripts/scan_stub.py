#!/usr/bin/env python3
# ============================================================================
# scan_stub.py : shift-register stand-in for a flushed partition
# ============================================================================

import argparse
import json
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
HEAD = re.compile(r"^\s*module\s+(\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("summary")
    parser.add_argument("stub")
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = HEAD.search(text)
    if not head:
        sys.exit("scan_stub: no module in %s" % args.netlist)
    module = head.group(1)
    end = text.index("endmodule", head.end())
    ports = PORT.findall(text[head.end():end])
    names = [name for _, _, name in ports]
    for needed in ("clk", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit("scan_stub: %s has no port %s" % (module, needed))
    chains = json.load(open(args.summary))["chains"]

    lines = ["// Scan chains of %s only, written by scan_stub.py" % module,
             "module %s (%s);" % (module, ", ".join(names))]
    for direction, width, name in ports:
        kind = "reg " if name == "scan_out" else ""
        lines.append("  %s %s%s%s;" % (direction, kind, width, name))

    # A lockup latch after the chain's last flop is open while clk is low, so
    # scan_out moves on the falling edge
    for chain, summary in enumerate(chains):
        length = summary["flops"]
        lines.append("  reg [%d:0] chain_%d;" % (length - 1, chain))
        if length > 1:
            lines.append("  always @(posedge clk) chain_%d <= {chain_%d[%d:0], scan_in[%d]};"
                         % (chain, chain, length - 2, chain))
        else:
            lines.append("  always @(posedge clk) chain_%d <= scan_in[%d];" % (chain, chain))
        edge = "negedge clk" if summary["latches"] else "*"
        lines.append("  always @(%s) scan_out[%d] <= chain_%d[%d]%s;"
                     % (edge, chain, chain, length - 1, " ^ 1'b1" if summary["inverting"] else ""))
    lines.append("endmodule")

    with open(args.stub, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
