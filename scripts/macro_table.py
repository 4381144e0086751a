import os
import sys

import odb


def fail(message):
    sys.exit(f"macro_table: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: macro_table.py DATABASE OUTPUT.rst")
    database_path, output = sys.argv[1:3]
    if not os.path.isfile(database_path):
        fail(f"no database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    if chip is None:
        fail(f"{database_path} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        macros.append((
            inst.getName().replace("\\", ""),
            master.getName(),
            box.xMin() / dbu,
            box.yMin() / dbu,
            inst.getOrient(),
            inst.getPlacementStatus(),
        ))
    if not macros:
        fail(f"no macro in {database_path}")
    unplaced = [name for name, _, _, _, _, status in macros if status in ("NONE", "UNPLACED")]
    if unplaced:
        fail("unplaced macros: " + ", ".join(unplaced))

    die = block.getDieArea()
    lines = [
        f".. written by scripts/macro_table.py from {os.path.basename(database_path)} (make macro-table)",
        "",
        f"Die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um. Places are the lower-left corners, in um.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 46 22 10 10 12",
        "",
        "   * - instance",
        "     - master",
        "     - x",
        "     - y",
        "     - orientation",
    ]
    for name, master, x, y, orientation, _ in sorted(macros, key=lambda row: (row[1], row[0])):
        lines += [f"   * - ``{name}``", f"     - {master}", f"     - {x:.3f}", f"     - {y:.3f}", f"     - {orientation}"]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"macro_table: {len(macros)} macros from {database_path} to {output}")


main()
