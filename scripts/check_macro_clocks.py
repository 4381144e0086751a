import sys

import odb

CLOCK_PINS = ("clk", "wclk", "rclk")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"check_macro_clocks: cannot read {path}")
    return database, database.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# the first net above the pin that no buffer drives
def clock_root(net):
    while net is not None:
        inst = driver(net)
        if inst is None or not inst.getMaster().getName().startswith("BUF"):
            return net.getName()
        net = inst.findITerm("A").getNet()
    return None


def macro_clocks(block):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for name in CLOCK_PINS:
            iterm = inst.findITerm(name)
            if iterm is not None:
                yield f"{inst.getName()}/{name}", iterm.getNet()


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit scripts/check_macro_clocks.py 3_place.odb 4_1_cts.odb")
before_database, before = load(sys.argv[1])
original = {pin: net.getName() for pin, net in macro_clocks(before) if net is not None}
after_database, after = load(sys.argv[2])
differ = 0
for pin, net in macro_clocks(after):
    if pin not in original:
        continue
    root = clock_root(net) if net is not None else None
    same = root == original[pin]
    differ += not same
    print(f"{'same' if same else 'DIFFERS'} {pin}: {root} (placed: {original[pin]})")
print(f"check_macro_clocks: {len(original)} macro clock pins, {differ} on another clock")
sys.exit(1 if differ else 0)
