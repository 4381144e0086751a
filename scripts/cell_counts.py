import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
TAP = re.compile(r"^TAPCELL")
MACRO = re.compile(r"^fake(ram|regfile)")


def clean(name):
    return name.replace("\\", "").strip()


def netlist_counts(path, top="sigx"):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = MODULE.match(line)
            if found:
                current = clean(found.group(1))
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current is not None and found and found.group(1) not in KEYWORDS:
                modules[current].append((clean(found.group(1)), clean(found.group(2))))

    def leaves(module):
        total = Counter()
        for kind, _ in modules[module]:
            if kind in modules:
                total += leaves(kind)
            else:
                total["macros" if MACRO.match(kind) else "cells"] += 1
        return total

    units = {}
    for kind, name in modules[top]:
        if kind in modules:
            units[name] = leaves(kind)["cells"]
        elif not MACRO.match(kind):
            units["(top level)"] = units.get("(top level)", 0) + 1
    return units, leaves(top)


def database_counts(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = Counter()
    flavours = Counter()
    taps = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        if TAP.match(master.getName()):
            taps += 1
            continue
        flavours[master.getName().rsplit("_", 1)[-1]] += 1
        if "/" in inst.getName():
            units[clean(inst.getName().split("/")[0])] += 1
        else:
            units["(top level)"] += 1
    return units, taps, macros, flavours


def main():
    netlist, database, output = sys.argv[1:4]
    synthesis, synthesis_total = netlist_counts(netlist)
    placed, taps, macros, flavours = database_counts(database)
    names = sorted(set(synthesis) | set(placed), key=lambda name: (name.startswith("("), name))
    lines = [f"cells per unit: synthesis {netlist}, placement {database}", ""]
    lines.append(f"{'unit':40s} {'synthesis':>10s} {'placed':>10s}")
    for name in names:
        lines.append(f"{name:40s} {synthesis.get(name, 0):10d} {placed.get(name, 0):10d}")
    lines.append(f"{'total':40s} {synthesis_total['cells']:10d} {sum(placed.values()):10d}")
    lines.append("")
    lines.append(f"macros: {synthesis_total['macros']} in the netlist, {macros} placed")
    lines.append(f"tap and end cells after placement: {taps}")
    total = sum(flavours.values())
    shares = ", ".join(f"{name}VT {100.0 * count / total:.1f}%" for name, count in sorted(flavours.items()))
    lines.append(f"threshold voltage mix after placement: {shares}")
    lines.append("placed cells exclude taps; the top level after placement holds port, repair and scan-enable buffers")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
