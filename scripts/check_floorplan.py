import argparse
import fnmatch
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_CHILD"):
        sys.exit("check_floorplan: openroad -python gives no odb module")
    os.environ["CHECK_FLOORPLAN_CHILD"] = "1"
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
HALO_UM = 2.16
ORIENTATIONS = {"R0", "MY"}
SIGNAL_TOP_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

EDGES = [
    ("west", ["ing_*", "core_clk", "core_rst_n"]),
    ("east", ["rec_*"]),
    ("north", ["trace_in_*", "trace_credit_out*", "ahb_*", "fab_clk", "cap_clk"]),
    ("south", ["trace_out_*", "trace_credit_in*", "scan_*"]),
]
STRAIGHT = [("trace_in_data", "trace_out_data"), ("trace_in_side", "trace_out_side"), ("trace_credit_out", "trace_credit_in")]

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
TAP = re.compile(r"^TAPCELL")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not TAP.match(master.getName()):
            area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


def check_outline(block, floorplan_block, misses):
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    if abs(aspect - ASPECT) > 1e-3:
        misses.append(f"outline: aspect {aspect:.4f}, not {ASPECT}")
    if floorplan_block is not None:
        share = utilization(floorplan_block)
        if abs(share - UTILIZATION) > UTILIZATION_TOLERANCE:
            misses.append(f"outline: utilization at floorplan {100 * share:.2f}%, not {100 * UTILIZATION:.0f}% within a point")


def check_macros(block, misses):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = list(block.getRows())
    site = rows[0].getSite()
    halo = round(HALO_UM * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        misses.append("macros: none placed")
    keepouts = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getOrient() not in ORIENTATIONS:
            misses.append(f"macro {name}: orientation {inst.getOrient()}")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            misses.append(f"macro {name}: off the placement grid at ({box.xMin() / dbu}, {box.yMin() / dbu})")
        if not inst.isFixed():
            misses.append(f"macro {name}: placement status {inst.getPlacementStatus()}")
        keepouts.append((name, (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    inside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, keepout in keepouts:
            if boxes_overlap(cell, keepout):
                inside += 1
                if inside <= 5:
                    misses.append(f"halo: {inst.getName()} ({master.getName()}) lies within the keep-out of {name}")
                break
    if inside > 5:
        misses.append(f"halo: {inside - 5} more cells within macro keep-outs")


def pin_edge(block, bterm):
    die = block.getDieArea()
    edges = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.yMax() >= die.yMax():
                edges.add("north")
    return edges


def pin_x(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return (box.xMin() + box.xMax()) // 2
    return None


def check_pins(block, misses):
    terms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    for name, bterm in sorted(terms.items()):
        wanted = [edge for edge, patterns in EDGES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            misses.append(f"pin {name}: no edge in the plan")
            continue
        edges = pin_edge(block, bterm)
        if edges != {wanted[0]}:
            misses.append(f"pin {name}: on {' '.join(sorted(edges)) or 'no edge'}, not {wanted[0]}")
    for north, south in STRAIGHT:
        bits = [name for name in terms if name.startswith(north + "[")]
        if not bits:
            misses.append(f"pin {north}: not found")
        for bit in bits:
            twin = south + bit[len(north):]
            if twin not in terms:
                misses.append(f"pin {twin}: not found")
            elif pin_x(terms[bit]) != pin_x(terms[twin]):
                misses.append(f"pin {bit} and {twin}: at different x")


def check_layers(block, misses):
    tech = block.getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER)
    setting = block.getMaxRoutingLayer()
    if setting <= 0:
        misses.append("layers: the database holds no signal routing layers")
    elif setting > top.getRoutingLevel():
        misses.append(f"layers: signal routing reaches level {setting}, above {SIGNAL_TOP_LAYER}")
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply and layer != SUPPLY_PIN_LAYER:
                    misses.append(f"layers: supply pin {bterm.getName()} on {layer}, not {SUPPLY_PIN_LAYER}")
                if not supply and box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                    misses.append(f"layers: signal pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        if supply:
            layers = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
            for layer in POWER_LAYERS:
                if layer not in layers:
                    misses.append(f"layers: {net.getName()} has no {layer} mesh")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        levels = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                levels.add(decoder.getLayer().getRoutingLevel())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                levels.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
            elif opcode == odb.dbWireDecoder.VIA:
                levels.add(decoder.getVia().getTopLayer().getRoutingLevel())
            opcode = decoder.next()
        if levels and max(levels) > top.getRoutingLevel():
            misses.append(f"layers: signal net {net.getName()} routed above {SIGNAL_TOP_LAYER}")


def check_scan(block, misses):
    flops = 0
    scan = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if FLOP.match(name):
            flops += 1
            scan += bool(SCAN_FLOP.match(name))
    if flops == 0:
        misses.append("scan: no flops")
    elif scan != flops:
        misses.append(f"scan: {scan} of {flops} flops are scan flops ({100.0 * scan / flops:.3f}%)")
    return flops, scan


def check(path, floorplan_path):
    block = load(path).getChip().getBlock()
    floorplan_block = load(floorplan_path).getChip().getBlock() if floorplan_path else None
    misses = []
    check_outline(block, floorplan_block, misses)
    check_macros(block, misses)
    check_pins(block, misses)
    check_layers(block, misses)
    flops, scan = check_scan(block, misses)
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    summary = f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, utilization {100 * utilization(block):.2f}%"
    if floorplan_block is not None:
        summary += f" ({100 * utilization(floorplan_block):.2f}% at floorplan)"
    summary += f", {scan} of {flops} flops scan"
    return misses, summary


def self_test(path, floorplan_path, folder):
    os.makedirs(folder, exist_ok=True)
    failures = 0

    def mutated(label, change, expect):
        nonlocal failures
        database = load(path)
        block = database.getChip().getBlock()
        what = change(block)
        target = os.path.join(folder, f"{label}.odb")
        odb.write_db(database, target)
        misses, _ = check(target, floorplan_path)
        caught = [miss for miss in misses if expect(miss)]
        verdict = "caught" if caught else "MISSED"
        print(f"self-test {label}: {what}: {verdict}")
        for miss in caught[:2]:
            print(f"    {miss}")
        failures += not caught

    def rotate_macro(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R180")
        inst.setPlacementStatus("FIRM")
        return f"{inst.getName()} turned to R180"

    def move_pin(block):
        bterm = block.findBTerm("ing_tvalid")
        bpin = next(iter(bterm.getBPins()))
        box = next(iter(bpin.getBoxes()))
        layer = box.getTechLayer()
        width, height = box.getDX(), box.getDY()
        die = block.getDieArea()
        odb.dbBPin.destroy(bpin)
        moved = odb.dbBPin.create(bterm)
        odb.dbBox.create(moved, layer, die.xMax() - width, die.yMax() // 2, die.xMax(), die.yMax() // 2 + height)
        moved.setPlacementStatus("FIRM")
        return "ing_tvalid moved to the east edge"

    def cell_in_halo(block):
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not TAP.match(inst.getMaster().getName()))
        box = macro.getBBox()
        cell.setLocation(box.xMax() + 10, box.yMin())
        cell.setPlacementStatus("PLACED")
        return f"{cell.getName()} placed beside {macro.getName()}"

    def plain_flop(block):
        inst = next(inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
        flavour = inst.getMaster().getName().rsplit("_", 1)[1]
        master = block.getDataBase().findMaster(f"DFFHQNx1_ASAP7_75t_{flavour}")
        plain = odb.dbInst.create(block, master, inst.getName() + "_plain")
        plain.setLocation(*inst.getLocation())
        plain.setPlacementStatus("PLACED")
        return f"{plain.getName()} added as a flop without scan"

    def wire_on_m8(block):
        tech = block.getTech()
        layer = tech.findLayer("M8")
        net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None and net.getITermCount() > 1)
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        die = block.getDieArea()
        encoder.addPoint(die.xMin() + 1000, die.yMax() // 2)
        encoder.addPoint(die.xMin() + 5000, die.yMax() // 2)
        encoder.end()
        return f"signal net {net.getName()} given a wire on M8"

    mutated("wire_on_m8", wire_on_m8, lambda miss: "routed above" in miss)
    mutated("macro_r180", rotate_macro, lambda miss: "orientation R180" in miss)
    mutated("pin_east", move_pin, lambda miss: miss.startswith("pin ing_tvalid"))
    mutated("cell_in_halo", cell_in_halo, lambda miss: miss.startswith("halo:"))
    mutated("plain_flop", plain_flop, lambda miss: miss.startswith("scan:"))
    shutil.rmtree(folder, ignore_errors=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="hold the placed design to the floorplan and scan targets")
    parser.add_argument("database", nargs="?", default="build/flow/3_1_gpl.odb")
    parser.add_argument("--floorplan", help="database written by the floorplan stage (default: 2_floorplan.odb beside the database)")
    parser.add_argument("--self-test", action="store_true", help="run the check on deliberately broken copies of the database")
    args = parser.parse_args()

    floorplan = args.floorplan or os.path.join(os.path.dirname(args.database), "2_floorplan.odb")
    if not os.path.isfile(args.database):
        sys.exit(f"check_floorplan: no database {args.database}")
    if not os.path.isfile(floorplan):
        sys.exit(f"check_floorplan: no floorplan database {floorplan}")

    if args.self_test:
        failures = self_test(args.database, floorplan, os.path.join("build", "flow", "check_floorplan_self_test"))
        print(f"self-test: {5 - failures} caught, {failures} missed")
        sys.exit(1 if failures else 0)

    misses, summary = check(args.database, floorplan)
    print(f"check_floorplan {args.database}: {summary}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_floorplan: {len(misses)} miss(es)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
