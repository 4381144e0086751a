import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units

COLUMNS = (
    ("cells", lambda kind: True),
    ("flops", lambda kind: kind == "flop"),
    ("gates", lambda kind: kind == "clock gate"),
    ("ties", lambda kind: kind == "tie"),
    ("buffers", lambda kind: kind in ("buffer", "delay")),
    ("logic", lambda kind: kind not in ("buffer", "delay", "tie")),
)


def count(path):
    cells = units.assign_units(units.read_block(path))
    table = {}
    sources = Counter()
    for cell in cells:
        if cell["class"] in ("macro", "tap"):
            continue
        row = table.setdefault(cell["unit"], [0] * len(COLUMNS))
        for column, (_, wanted) in enumerate(COLUMNS):
            row[column] += wanted(cell["class"])
        sources[cell["source"]] += 1
    if not table:
        units.fail(f"{path} holds no standard cells")
    classes = Counter(cell["class"] for cell in cells)
    return table, sources, classes, cells


def section(title, path, table, sources):
    lines = [f"{title} ({path})", ""]
    lines.append(f"{'unit':28s}" + "".join(f"{name:>9s}" for name, _ in COLUMNS))
    for name in sorted(table, key=units.unit_order):
        lines.append(f"{name:28s}" + "".join(f"{value:9d}" for value in table[name]))
    totals = [sum(row[column] for row in table.values()) for column in range(len(COLUMNS))]
    lines.append(f"{'total':28s}" + "".join(f"{value:9d}" for value in totals))
    total = sum(sources.values())
    shares = ", ".join(
        f"{source} {sources[source]} ({100.0 * sources[source] / total:.1f}%)"
        for source in ("name", "connectivity", "top level")
    )
    lines.append(f"unit found by {shares}")
    lines.append("")
    return lines


def main():
    if len(sys.argv) != 4:
        units.fail("usage: cell_counts.py SYNTH_ODB PLACED_ODB OUTPUT")
    synthesized, placed, output = sys.argv[1:4]
    for path in (synthesized, placed):
        if not os.path.isfile(path):
            units.fail(f"no database {path}")
    synthesis_table, synthesis_sources, synthesis_classes, _ = count(synthesized)
    placed_table, placed_sources, placed_classes, placed_cells = count(placed)

    lines = section("cells per unit at synthesis", synthesized, synthesis_table, synthesis_sources)
    lines += section("cells per unit after placement", placed, placed_table, placed_sources)
    lines.append(f"macros: {synthesis_classes['macro']} at synthesis, {placed_classes['macro']} placed")
    lines.append(f"tap and end cells after placement: {placed_classes['tap']}")
    flavours = Counter(
        cell["master"].rsplit("_", 1)[-1] for cell in placed_cells if cell["class"] not in ("macro", "tap")
    )
    total = sum(flavours.values())
    shares = ", ".join(f"{name}VT {100.0 * number / total:.1f}%" for name, number in sorted(flavours.items()))
    lines.append(f"threshold voltage mix after placement: {shares}")
    lines.append("cells exclude macros, taps and fill; flops include latches, buffers include delay cells")
    lines.append("logic is every cell but buffers, inverters, delay cells and ties")
    lines.append("cells without a unit in their name join the unit they drive, else the unit that drives them")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
