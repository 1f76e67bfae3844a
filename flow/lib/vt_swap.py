# ============================================================================
# vt_swap.py : threshold swaps applied to a routed database, wires kept
# ============================================================================
# Run as: openroad -python -exit -no_init vt_swap.py IN.odb SWAPS OUT.odb
#
# SWAPS holds one "instance master" pair a line, as the ECO stage's timing
# session chose them. In that session every swap went through the global
# router's callback, which takes the wires off the swapped cell's nets (on
# the bank, five nets left unrouted for one register swapped, and the
# final extraction then read a clock net with no wire). Here the database is
# read into a database of its own, which no router watches, so the wires
# stay. Each swap must keep the cell's outline, and the count of nets
# without a wire must not change; otherwise nothing is written and the run
# fails.

import sys

import odb


def nets_without_wire(block):
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        if net.getWire() is None:
            count += 1
    return count


def main(argv):
    if len(argv) != 4:
        print("usage: vt_swap.py IN.odb SWAPS OUT.odb")
        return 2
    source, swaps, target = argv[1:]
    db = odb.dbDatabase.create()
    db = odb.read_db(db, source)
    if db is None or db.getChip() is None:
        print(f"vt_swap: FAIL: no design read from {source}")
        return 1
    block = db.getChip().getBlock()
    unrouted_before = nets_without_wire(block)

    pairs = []
    with open(swaps) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                print(f"vt_swap: FAIL: {swaps} line {number} is not 'instance master': {line.strip()}")
                return 1
            pairs.append(fields)

    for name, master_name in pairs:
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            print(f"vt_swap: FAIL: no instance {name} or no master {master_name}")
            return 1
        old = inst.getMaster()
        if old.getWidth() != master.getWidth() or old.getHeight() != master.getHeight():
            print(f"vt_swap: FAIL: {name}: {old.getName()} and {master_name} differ in outline")
            return 1
        if sorted(m.getName() for m in old.getMTerms()) != sorted(m.getName() for m in master.getMTerms()):
            print(f"vt_swap: FAIL: {name}: {old.getName()} and {master_name} differ in pins")
            return 1
        if not inst.swapMaster(master):
            print(f"vt_swap: FAIL: {name}: swap to {master_name} refused")
            return 1

    unrouted_after = nets_without_wire(block)
    if unrouted_after != unrouted_before:
        print(f"vt_swap: FAIL: nets without a wire {unrouted_before} before the swaps, {unrouted_after} after")
        return 1
    odb.write_db(db, target + ".part")
    import os
    os.replace(target + ".part", target)
    print(f"vt_swap: {len(pairs)} cells swapped, nets without a wire {unrouted_after} before and after")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
