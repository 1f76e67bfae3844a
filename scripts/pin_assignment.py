# ============================================================================
# pin_assignment.py : pin tables of every level and their checks
# ============================================================================
"""usage: openroad -python -exit -no_init scripts/pin_assignment.py
              [--build DIR] (--out DIR | --selftest CASE)

Exits 1 on a failed check and 2 on an input that can't be read or a crash."""

import argparse
import copy
import csv
import json
import os
import re
import sys
import time
import traceback
from fnmatch import fnmatch

import odb

LEVELS = ("cck_bank", "cck_ingress", "cck_top")
PARTITIONS = ("cck_bank", "cck_ingress")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
EDGES = ("north", "east", "south", "west")

READ_TRIES = 10
READ_WAIT = 30

# ----------------------------------------------------------------------------
# Edge of every bus
# ----------------------------------------------------------------------------
# CCK specification, section 16.2 (Outlines) for the partitions, and CCK
# interface, section 2 (Ports of cck_top) for the top. Each rule is (bus
# pattern, edge, layers, span); the span names the stretch of the edge that
# the pin must face:
#   band     the ingress band of the pin's slice or bank, level with that bank
#   middle   nearer the channel between banks 1 and 2 than any other channel
#   trunk    the foot of the vertical channel between the ingress and the banks
# Partitions route signals on M2 to M6 and the top up to M7 (specification,
# section 16.3).
PARTITION_LAYERS = ("M2", "M3", "M4", "M5", "M6")
TOP_LAYERS = PARTITION_LAYERS + ("M7",)

PIN_RULES = {
    "cck_bank": (
        ("in_*",     "west",  ("M4", "M6"),     None),
        ("clk",      "west",  PARTITION_LAYERS, None),
        ("rst_n",    "west",  PARTITION_LAYERS, None),
        ("scan_en",  "west",  PARTITION_LAYERS, None),
        ("vd_*",     "east",  ("M6",),          None),
        ("scan_in",  "south", PARTITION_LAYERS, None),
        ("scan_out", "north", PARTITION_LAYERS, None),
    ),
    "cck_ingress": (
        ("ev_timestamp", "west",  ("M6",),          None),
        ("ev_*",         "west",  ("M6",),          "band"),
        ("bk_*",         "east",  PARTITION_LAYERS, "band"),
        ("tp_*",         "east",  PARTITION_LAYERS, "middle"),
        ("ig_*",         "east",  PARTITION_LAYERS, "middle"),
        ("clk",          "east",  PARTITION_LAYERS, None),
        ("rst_n",        "east",  PARTITION_LAYERS, None),
        ("scan_en",      "east",  PARTITION_LAYERS, None),
        ("scan_in",      "south", PARTITION_LAYERS, None),
        ("scan_out",     "south", PARTITION_LAYERS, None),
    ),
    "cck_top": (
        ("ev_*",     "west",  TOP_LAYERS, None),
        ("out_*",    "east",  TOP_LAYERS, None),
        ("clk",      "south", TOP_LAYERS, "trunk"),
        ("rst_n",    "south", TOP_LAYERS, None),
        ("scan_en",  "south", TOP_LAYERS, None),
        ("scan_in",  "south", TOP_LAYERS, None),
        ("scan_out", "south", TOP_LAYERS, None),
    ),
}
# The specification places only the clock of a partition (it faces the
# vertical channel). Reset and scan enable are held to the clock's edge, and
# the ingress's scan ports to the south edge, below the top's scan inputs and
# toward bank 3, the first bank of each chain (specification, section 14.2).

# ----------------------------------------------------------------------------
# Pins that must line up
# ----------------------------------------------------------------------------
# Partition origins sit on the top's M4 to M6 track grid (CCK specification,
# section 16.2), so a top pin and the partition pin it feeds, or two
# partition pins facing each other across a channel, can share one routing
# track and be joined by a straight wire. They line up when their layers run
# the same way and their centre lines differ by less than half a track pitch
# of the partition pin's layer, i.e. they sit on the same track. Any larger
# offset costs the wire a jog through the next layer in the margin or channel.
LINKS = (
    ("ev_*",       "the top's west margin"),
    ("scan_in",    "the top's south margin"),
    ("bk_* in_*",  "the vertical channel"),
    ("scan links", "the channels between banks"),
)
LINK_DEPTH = 6


# ----------------------------------------------------------------------------
# Reading the databases
# ----------------------------------------------------------------------------
class InputError(Exception):
    pass


# The flow can rewrite a database while it is read, so a failed or
# interrupted read is tried again before it counts as an input failure
def read_database(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    for attempt in range(1, READ_TRIES + 1):
        stamp = os.stat(path).st_mtime
        database = odb.dbDatabase.create()
        try:
            odb.read_db(database, path)
            block = database.getChip().getBlock() if database.getChip() else None
        except Exception as error:
            block = None
            print(f"info  read {path} failed ({error}), try {attempt} of {READ_TRIES}")
        if block is not None and os.stat(path).st_mtime == stamp:
            print(f"info  read {path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(stamp))})")
            return database, block
        odb.dbDatabase.destroy(database)
        time.sleep(READ_WAIT)
    raise InputError(f"{path} could not be read in {READ_TRIES} tries")


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def box_of(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def edge_of(box, die):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return "inside"


def level_pins(block):
    die = box_of(block.getDieArea())
    pins = {}
    supplies = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        pin = {"bus": bus_of(name), "direction": bterm.getIoType().lower(),
               "layer": "none", "box": None, "shapes": len(boxes)}
        if boxes:
            pin["layer"] = boxes[0].getTechLayer().getName()
            pin["box"] = [min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                          max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)]
        pins[name] = pin
    return {"die": die, "pins": pins, "supplies": sorted(supplies),
            "units": block.getDbUnitsPerMicron()}


def master_pins(master):
    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
        if not shapes:
            pins[mterm.getName()] = ["none", None]
            continue
        pins[mterm.getName()] = [shapes[0].getTechLayer().getName(),
                                 [min(shape.xMin() for shape in shapes), min(shape.yMin() for shape in shapes),
                                  max(shape.xMax() for shape in shapes), max(shape.yMax() for shape in shapes)]]
    return pins


# Follows a net forward through single-input cells (port buffers, repair
# buffers and inverters) and returns the partition and top pins it reaches
def reached_pins(net, depth=LINK_DEPTH):
    found = set()
    if net is None or depth == 0:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.add(("top", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            found.add((inst.getName(), iterm.getMTerm().getName()))
            continue
        signals = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
        inputs = [term for term in signals if term.isInputSignal()]
        outputs = [term for term in signals if term.isOutputSignal()]
        if len(inputs) == 1 and len(outputs) == 1:
            found |= reached_pins(outputs[0].getNet(), depth - 1)
    return found


def link_pairs(block, widths):
    pairs = []
    for name in sorted(widths["ev"]):
        pairs.append(("ev_*", ("top", name), ("u_ingress", name)))
    for bit in range(widths["scan"]):
        pairs.append(("scan_in", ("top", f"scan_in[{bit}]"), ("u_ingress", f"scan_in[{bit}]")))
    for index, bank in enumerate(BANKS):
        for bus, width in sorted(widths["bank_inputs"].items()):
            field = bus[len("in_"):]
            for bit in range(width):
                pairs.append(("bk_* in_*", ("u_ingress", f"bk_{field}[{index * width + bit}]"),
                              (bank, f"in_{field}[{bit}]")))
    # Chains run from bank 3 north to bank 0 (specification, section 14.2)
    for index in range(len(BANKS) - 1):
        for bit in range(widths["scan"]):
            pairs.append(("scan links", (BANKS[index + 1], f"scan_out[{bit}]"), (BANKS[index], f"scan_in[{bit}]")))
    return pairs


def terminal(block, end):
    owner, name = end
    if owner == "top":
        bterm = block.findBTerm(name)
        return bterm, bterm.getNet() if bterm else None
    inst = block.findInst(owner)
    iterm = inst.findITerm(name) if inst else None
    return iterm, iterm.getNet() if iterm else None


def top_model(database, block):
    model = level_pins(block)
    model["instances"] = {}
    model["masters"] = []
    model["views"] = {}
    for library in database.getLibs():
        for master in library.getMasters():
            if master.isBlock():
                model["masters"].append([library.getName(), master.getName()])
                model["views"][f"{library.getName()}/{master.getName()}"] = {
                    "size": [master.getWidth(), master.getHeight()], "pins": master_pins(master)}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        model["instances"][inst.getName()] = {
            "master": master.getName(), "library": master.getLib().getName(),
            "orientation": inst.getOrient(), "box": box_of(inst.getBBox())}

    # Pin positions of the placed partitions, as the top sees them
    model["placed"] = {}
    for name in model["instances"]:
        for iterm in block.findInst(name).getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            mterm = iterm.getMTerm()
            shapes = [shape for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
            if shapes:
                model["placed"][f"{name}/{mterm.getName()}"] = [shapes[0].getTechLayer().getName(),
                                                                box_of(iterm.getBBox())]

    tech = database.getTech()
    model["layers"] = {layer.getName(): [layer.getDirection(), layer.getPitch()]
                       for layer in tech.getLayers() if layer.getType() == "ROUTING"}

    widths = {"ev": [name for name in model["pins"] if name.startswith("ev_")],
              "scan": sum(1 for name in model["pins"] if model["pins"][name]["bus"] == "scan_in"),
              "bank_inputs": {}}
    bank = block.findInst(BANKS[0])
    if bank is not None:
        for iterm in bank.getITerms():
            bus = bus_of(iterm.getMTerm().getName())
            if bus.startswith("in_"):
                widths["bank_inputs"][bus] = widths["bank_inputs"].get(bus, 0) + 1
    model["links"] = []
    for link, source, sink in link_pairs(block, widths):
        source_term, net = terminal(block, source)
        connected = source_term is not None and sink in reached_pins(net)
        model["links"].append({"link": link, "source": list(source), "sink": list(sink), "connected": connected})
    return model


def read_layout(build):
    layout = {}
    for level in LEVELS:
        database, block = read_database(os.path.join(build, level, "final.odb"))
        if level == "cck_top":
            layout[level] = top_model(database, block)
        else:
            layout[level] = level_pins(block)
        odb.dbDatabase.destroy(database)
    return layout


# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------
def position_of(pin, die):
    box = pin["box"]
    if pin["edge"] in ("west", "east"):
        return (box[1] + box[3]) / 2 - die[1]
    return (box[0] + box[2]) / 2 - die[0]


def add_edges(layout):
    for model in layout.values():
        for pin in model["pins"].values():
            pin["edge"] = edge_of(pin["box"], model["die"]) if pin["box"] else "none"
            pin["position"] = position_of(pin, model["die"]) if pin["box"] else 0


def write_table(level, model, folder):
    units = model["units"]
    order = {edge: index for index, edge in enumerate(EDGES)}
    names = sorted(model["pins"], key=lambda name: (order.get(model["pins"][name]["edge"], len(EDGES)),
                                                    model["pins"][name]["position"], name))
    path = os.path.join(folder, f"{level}.pins.csv")
    with open(path, "w", newline="") as file:
        table = csv.writer(file, lineterminator="\n")
        table.writerow(["pin", "bus", "direction", "layer", "edge", "position_um",
                        "x_min_um", "y_min_um", "x_max_um", "y_max_um"])
        for name in names:
            pin = model["pins"][name]
            box = pin["box"] or [0, 0, 0, 0]
            table.writerow([name, pin["bus"], pin["direction"], pin["layer"], pin["edge"],
                            f"{pin['position'] / units:.3f}", *(f"{value / units:.3f}" for value in box)])
    print(f"info  table {path}: {len(names)} pins, supply pins {' '.join(model['supplies'])} left out")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Results:
    def __init__(self, quiet=False):
        self.entries = []
        self.quiet = quiet

    def check(self, name, ok, detail):
        self.entries.append((ok, name, detail))
        if not self.quiet:
            print(f"{'pass' if ok else 'FAIL'}  {name:<30} {detail}")

    def info(self, name, detail):
        if not self.quiet:
            print(f"info  {name:<30} {detail}")

    def failures(self):
        return {name for ok, name, _ in self.entries if not ok}

    def counts(self):
        failed = sum(1 for ok, _, _ in self.entries if not ok)
        return len(self.entries) - failed, failed


def um(value, units):
    return f"{value / units:.3f}"


# Stretches of the partition edges, in each partition's own frame, from the
# bank rows of the top; None when the top lacks an instance
def spans(layout):
    instances = layout["cck_top"]["instances"]
    die = layout["cck_top"]["die"]
    if "u_ingress" not in instances or any(bank not in instances for bank in BANKS):
        return None
    ingress = instances["u_ingress"]["box"]
    banks = [instances[bank]["box"] for bank in BANKS]
    centres = ((banks[1][1] + banks[1][3]) / 2, (banks[2][1] + banks[2][3]) / 2)
    return {
        "band":   [(box[1] - ingress[1], box[3] - ingress[1]) for box in banks],
        "middle": (min(centres) - ingress[1], max(centres) - ingress[1]),
        "trunk":  (ingress[2] - die[0], min(box[0] for box in banks) - die[0]),
    }


def check_edges(layout, results):
    found = spans(layout)
    for level in LEVELS:
        model = layout[level]
        units = model["units"]
        widths = {}
        for pin in model["pins"].values():
            widths[pin["bus"]] = widths.get(pin["bus"], 0) + 1
        claimed = set()
        for pattern, edge, layers, where in PIN_RULES[level]:
            name_of_check = f"edge {level} {pattern}"
            names = sorted((name for name, pin in model["pins"].items()
                            if fnmatch(pin["bus"], pattern) and name not in claimed),
                           key=lambda name: (bus_of(name), bit_of(name)))
            claimed.update(names)
            if not names:
                results.check(name_of_check, False, "no pins")
                continue
            if where and found is None:
                results.check(name_of_check, False, "no partition instances in the top to place the span")
                continue

            wrong = {}
            for name in names:
                pin = model["pins"][name]
                faults = []
                if pin["edge"] != edge:
                    faults.append(f"on the {pin['edge']} edge" if pin["edge"] in EDGES else "off every edge")
                if pin["layer"] not in layers:
                    faults.append(f"on {pin['layer']}")
                if pin["shapes"] != 1:
                    faults.append(f"{pin['shapes']} shapes")
                if where and pin["edge"] == edge:
                    if where == "band":
                        slice_width = max(widths[pin["bus"]] // len(BANKS), 1)
                        low, high = found["band"][min(bit_of(name) // slice_width, len(BANKS) - 1)]
                    else:
                        low, high = found[where]
                    if not low <= pin["position"] <= high:
                        faults.append(f"at {um(pin['position'], units)}, outside {um(low, units)} to {um(high, units)}")
                if faults:
                    wrong[name] = ", ".join(faults)

            if wrong:
                shown = "; ".join(f"{name} {fault}" for name, fault in list(wrong.items())[:4])
                results.check(name_of_check, False, f"{len(wrong)} of {len(names)} pins off: {shown}")
            else:
                used = "/".join(sorted({model["pins"][name]["layer"] for name in names}))
                detail = f"{len(names)} pin{'s' if len(names) > 1 else ''} on the {edge} edge, {used}"
                if where:
                    positions = [model["pins"][name]["position"] for name in names]
                    detail += f", {where} span, {um(min(positions), units)} to {um(max(positions), units)} um"
                results.check(name_of_check, True, detail)

        unclaimed = sorted(set(model["pins"]) - claimed)
        results.check(f"rules {level}", not unclaimed,
                      f"{len(unclaimed)} pins without a rule {' '.join(unclaimed[:4])}".rstrip())


def check_instances(layout, results):
    top = layout["cck_top"]
    instances = top["instances"]

    # One bank abstract serves all four placements, unmirrored
    # (CCK specification, section 2)
    masters = sorted(f"{library}/{name}" for library, name in top["masters"] if name.startswith("cck_bank"))
    results.check("masters cck_bank", masters == ["cck_bank/cck_bank"],
                  f"{len(masters)} bank master{'s' if len(masters) != 1 else ''}: {', '.join(masters) or 'none'}")
    banks = sorted(name for name, inst in instances.items() if inst["master"].startswith("cck_bank"))
    results.check("banks", banks == list(BANKS), f"{len(banks)} bank instances: {' '.join(banks) or 'none'}")
    for name in sorted(set(banks) | set(BANKS)):
        inst = instances.get(name)
        if inst is None:
            results.check(f"instances {name}", False, "missing")
            continue
        faults = []
        if (inst["library"], inst["master"]) != ("cck_bank", "cck_bank"):
            faults.append(f"master {inst['library']}/{inst['master']}")
        if inst["orientation"] != "R0":
            faults.append(f"orientation {inst['orientation']}")
        results.check(f"instances {name}", not faults,
                      ", ".join(faults) + ", must be cck_bank at R0" if faults else "cck_bank at R0")

    # u_bank0 is the northern one
    placed = sorted((name for name in BANKS if name in instances), key=lambda name: -instances[name]["box"][1])
    results.check("bank order", placed == list(BANKS), "north to south: " + " ".join(placed))

    # The ingress bands are taken from the bank rows, which holds only for
    # an unmirrored ingress
    ingress = sorted(name for name, inst in instances.items() if inst["master"] == "cck_ingress")
    orientation = instances["u_ingress"]["orientation"] if "u_ingress" in instances else "missing"
    results.check("instances u_ingress", ingress == ["u_ingress"] and orientation == "R0",
                  f"{len(ingress)} ingress instance{'s' if len(ingress) != 1 else ''} {' '.join(ingress)}, orientation {orientation}")
    others = sorted(name for name, inst in instances.items()
                    if inst["master"] != "cck_ingress" and not inst["master"].startswith("cck_bank"))
    results.check("instances others", not others, f"{len(others)} other blocks {' '.join(others)}".rstrip())


# The top's view of each partition against the partition's own database
def check_views(layout, results):
    top = layout["cck_top"]
    for level in PARTITIONS:
        model = layout[level]
        units = model["units"]
        view = top["views"].get(f"{level}/{level}")
        if view is None:
            results.check(f"abstract {level}", False, "the top holds no view of the partition")
            continue
        faults = []
        die = model["die"]
        if view["size"] != [die[2] - die[0], die[3] - die[1]]:
            faults.append(f"size {um(view['size'][0], units)} x {um(view['size'][1], units)}")
        pins = {name: [pin["layer"], pin["box"]] for name, pin in model["pins"].items()}
        names = sorted(set(pins) | set(view["pins"]), key=lambda name: (bus_of(name), bit_of(name)))
        differ = [name for name in names if pins.get(name) != view["pins"].get(name)]
        for name in differ[:4]:
            seen = view["pins"].get(name)
            if seen is None:
                faults.append(f"{name} missing from the view")
            else:
                faults.append(f"{name} in the view {seen[0]} " + " ".join(um(value, units) for value in seen[1] or []))
        if faults:
            results.check(f"abstract {level}", False, f"{len(differ)} of {len(names)} pins differ: " + "; ".join(faults))
        else:
            results.check(f"abstract {level}", True, f"{len(names)} pins as in the partition's database")


def link_ends(top, pair):
    ends = []
    for owner, name in (pair["source"], pair["sink"]):
        if owner == "top":
            pin = top["pins"].get(name)
            ends.append([pin["layer"], pin["box"]] if pin and pin["box"] else None)
        else:
            ends.append(top["placed"].get(f"{owner}/{name}"))
    return ends


def check_links(layout, results):
    top = layout["cck_top"]
    units = top["units"]
    for link, crossing in LINKS:
        pairs = [pair for pair in top["links"] if pair["link"] == link]
        if not pairs:
            results.check(f"lineup {link}", False, "no pairs")
            continue
        missing, loose, crossed, apart = [], [], [], []
        tracks = {}
        changes = 0
        for pair in pairs:
            label = "/".join(pair["sink"])
            ends = link_ends(top, pair)
            if None in ends:
                missing.append(label)
                continue
            if not pair["connected"]:
                loose.append(label)
            (source_layer, source_box), (sink_layer, sink_box) = ends
            direction, pitch = top["layers"][sink_layer]
            if top["layers"][source_layer][0] != direction:
                crossed.append(label)
                continue
            changes += source_layer != sink_layer
            axis = 1 if direction == "HORIZONTAL" else 0
            offset = abs((source_box[axis] + source_box[axis + 2]) - (sink_box[axis] + sink_box[axis + 2])) / 2
            steps = round(offset / pitch)
            tracks[steps] = tracks.get(steps, 0) + 1
            if 2 * offset >= pitch:
                apart.append((offset, label))

        faults = []
        if missing:
            faults.append(f"{len(missing)} without a pin ({missing[0]})")
        if loose:
            faults.append(f"{len(loose)} not connected ({loose[0]})")
        if crossed:
            faults.append(f"{len(crossed)} on crossing layers ({crossed[0]})")
        if apart:
            worst = max(apart)
            faults.append(f"{len(apart)} off their partner's track, worst {um(worst[0], units)} um at {worst[1]}")
        detail = f"{len(pairs)} pairs across {crossing}"
        results.check(f"lineup {link}", not faults, detail + (": " + ", ".join(faults) if faults else ", each on its partner's track"))
        results.info(f"lineup {link}", "pairs by tracks apart " +
                     ", ".join(f"{steps}: {count}" for steps, count in sorted(tracks.items())) +
                     f"; {changes} change layer")


def run_checks(layout, results):
    add_edges(layout)
    check_edges(layout, results)
    check_instances(layout, results)
    check_views(layout, results)
    check_links(layout, results)
    return results


# ----------------------------------------------------------------------------
# Faults for the self-test
# ----------------------------------------------------------------------------
def apply_fault(layout, fault):
    top = layout["cck_top"]
    kind = fault["fault"]
    if kind == "orientation":
        top["instances"][fault["instance"]]["orientation"] = fault["orientation"]
    elif kind == "master":
        inst = top["instances"][fault["instance"]]
        top["masters"].append([fault["library"], fault["master"]])
        inst["library"], inst["master"] = fault["library"], fault["master"]
    elif kind == "edge":
        model = layout[fault["level"]]
        box, die = model["pins"][fault["pin"]]["box"], model["die"]
        width, height = box[2] - box[0], box[3] - box[1]
        if fault["edge"] in ("north", "south"):
            y = die[3] - height if fault["edge"] == "north" else die[1]
            box[1], box[3] = y, y + height
        else:
            x = die[2] - width if fault["edge"] == "east" else die[0]
            box[0], box[2] = x, x + width
    elif kind == "shift":
        layer, box = top["placed"][f"{fault['instance']}/{fault['pin']}"]
        axis = 1 if top["layers"][layer][0] == "HORIZONTAL" else 0
        step = round(fault["um"] * top["units"])
        box[axis] += step
        box[axis + 2] += step
    else:
        raise InputError(f"unknown fault {kind}")


def selftest(layout, case_path):
    with open(case_path) as file:
        case = json.load(file)
    faults = case.get("faults", [])
    if not faults:
        raise InputError(f"{case_path} names no fault")
    clean = run_checks(copy.deepcopy(layout), Results(quiet=True))
    passed, failed = clean.counts()
    print(f"info  clean layout: {passed} passed, {failed} failed")
    good = 0
    for fault in faults:
        faulty = copy.deepcopy(layout)
        apply_fault(faulty, fault)
        results = run_checks(faulty, Results(quiet=True))
        added = results.failures() - clean.failures()
        lost = clean.failures() - results.failures()
        expected = set(fault["expect"])
        ok = added == expected and not lost
        good += ok
        print(f"{'pass' if ok else 'FAIL'}  fault {fault['name']}: added [{', '.join(sorted(added))}]"
              + ("" if ok else f", expected [{', '.join(sorted(expected))}], lost [{', '.join(sorted(lost))}]"))
        for entry in results.entries:
            if not entry[0] and entry[1] in added:
                print(f"        FAIL  {entry[1]}  {entry[2]}")
    print(f"selftest: {good} passed, {len(faults) - good} failed")
    return good == len(faults)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="pin_assignment.py")
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--out")
    parser.add_argument("--selftest")
    options = parser.parse_args()
    if not options.out and not options.selftest:
        parser.error("give --out or --selftest")

    try:
        layout = read_layout(options.build)
        if options.selftest:
            return 0 if selftest(layout, options.selftest) else 1
        os.makedirs(options.out, exist_ok=True)
        add_edges(layout)
        for level in LEVELS:
            write_table(level, layout[level], options.out)
        results = run_checks(layout, Results())
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL  input                          {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("FAIL  input                          the script stopped on an error")
        return 2
    passed, failed = results.counts()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
