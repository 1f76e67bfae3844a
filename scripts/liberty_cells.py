#!/usr/bin/env python3
# ============================================================================
# liberty_cells.py : zero-delay Verilog cell models from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

CELL_USE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_")
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!*&+|^()]))")


def fail(text):
    sys.exit("liberty_cells: %s" % text)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------
def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    fail("unbalanced group at offset %d" % start)


def subgroups(body, kind):
    """(name, body) of every group of one kind at the top of body."""
    found = []
    position = 0
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        end = group_end(body, match.end() - 1)
        found.append((match.group(1).strip(' "'), body[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def strip_groups(body):
    """The body with every nested group removed."""
    kept = []
    position = 0
    for match in re.finditer(r"\{", body):
        if match.start() < position:
            continue
        kept.append(body[position:match.start()])
        position = group_end(body, match.start())
    kept.append(body[position:])
    return "".join(kept)


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------
def expression(text, names):
    """Liberty Boolean expression in Verilog, with AND by juxtaposition."""
    out = []
    position = 0
    previous = None
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            fail("cannot read expression %r" % text)
        position = match.end()
        name, constant, operator = match.groups()
        operand_start = name or constant or operator in ("(", "!")
        if operand_start and previous in ("operand", ")"):
            out.append("&")
        if name:
            if name not in names:
                fail("unknown name %s in %r" % (name, text))
            out.append(name)
            previous = "operand"
        elif constant:
            out.append("1'b" + constant)
            previous = "operand"
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(operator, operator))
            previous = ")" if operator == ")" else "operator"
    return " ".join(out)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def model(name, body):
    top = strip_groups(body)
    pins = []
    for pin, pin_body in subgroups(body, "pin"):
        own = strip_groups(pin_body)
        direction = attribute(own, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            fail("%s pin %s has direction %s" % (name, pin, direction))
        pins.append((pin, direction, own))

    names = {pin for pin, _, _ in pins}
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in pins))]
    for pin, direction, _ in pins:
        lines.append("  %s %s;" % (direction, pin))

    gating = attribute(top, "clock_gating_integrated_cell")
    flops = subgroups(body, "ff")
    latches = subgroups(body, "latch")

    # Clock gates latch the enable while the clock is low
    if gating:
        if gating not in ("latch_posedge_precontrol", "latch_posedge"):
            fail("%s: clock gate style %s" % (name, gating))
        role = {}
        for pin, _, own in pins:
            for kind in ("clock", "enable", "test", "out"):
                if attribute(own, "clock_gate_%s_pin" % kind) == "true":
                    role[kind] = pin
        if not {"clock", "enable", "out"} <= set(role):
            fail("%s: clock gate pins not found" % name)
        enable = role["enable"] + (" | " + role["test"] if "test" in role else "")
        lines += ["  reg state;",
                  "  always @(*) if (!%s) state = %s;" % (role["clock"], enable),
                  "  assign %s = %s & state;" % (role["out"], role["clock"]),
                  "endmodule"]
        return "\n".join(lines)

    for group, kind in [(flop, "ff") for flop in flops] + [(latch, "latch") for latch in latches]:
        state_names, group_body = group
        state, state_bar = [part.strip() for part in state_names.split(",")]
        for unsupported in ("clear", "preset"):
            if attribute(group_body, unsupported):
                fail("%s: %s %s is not modelled" % (name, kind, unsupported))
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (state_bar, state))
        names |= {state, state_bar}
        if kind == "ff":
            clock = attribute(group_body, "clocked_on")
            data = attribute(group_body, "next_state")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!").strip()
            if clock not in names:
                fail("%s: clock %s" % (name, clock))
            lines.append("  always @(%s %s) %s <= %s;" % (edge, clock, state, expression(data, names)))
        else:
            enable = attribute(group_body, "enable")
            data = attribute(group_body, "data_in")
            lines.append("  always @(*) if (%s) %s = %s;"
                         % (expression(enable, names), state, expression(data, names)))

    for pin, direction, own in pins:
        if direction != "output":
            continue
        function = attribute(own, "function")
        if function is None:
            fail("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function, names)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", help="Verilog file to write")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    wanted = set()
    for netlist in args.netlist:
        wanted |= set(CELL_USE.findall(read(netlist)))
    wanted = {cell for cell in wanted if not PHYSICAL.match(cell)}
    if not wanted:
        fail("no standard cells in %s" % ", ".join(args.netlist))

    models = {}
    for liberty in args.liberty:
        text = read(liberty)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell in wanted and cell not in models:
                end = group_end(text, match.end() - 1)
                models[cell] = model(cell, text[match.end():end - 1])

    missing = sorted(wanted - set(models))
    if missing:
        fail("no Liberty for %s" % ", ".join(missing))
    with open(args.models, "w") as out:
        out.write("// Zero-delay cell models written by liberty_cells.py\n\n")
        for cell in sorted(models):
            out.write(models[cell] + "\n\n")
    print("liberty_cells: %d cell models" % len(models))


if __name__ == "__main__":
    main()
