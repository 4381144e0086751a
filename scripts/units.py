import os
import re
import sys
from collections import Counter

import odb

TOP_LEVEL = "(top level)"

CLASSES = (
    ("flop", re.compile(r"^(DFF|SDF|ASYNC_DFF|DHLx|DLLx)")),
    ("clock gate", re.compile(r"^ICGx")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
    ("buffer", re.compile(r"^(BUF|INV|CKINV)")),
    ("delay", re.compile(r"^HB\d")),
    ("tap", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
)

# a generate scope (g_decoder[0]) is no unit by itself, the instance below it is
SCOPE = re.compile(r"^[A-Za-z]\w*\[\d+\]$")
INSTANCE = re.compile(r"^[A-Za-z]\w*(\[\d+\])?$")
SEPARATOR = re.compile(r"[./]")


def fail(message):
    sys.exit(f"units: {message}")


def cell_class(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    for kind, pattern in CLASSES:
        if pattern.match(name):
            return kind
    return "logic"


def unit_of_name(name):
    parts = SEPARATOR.split(name.replace("\\", ""))
    if len(parts) < 2 or not INSTANCE.match(parts[0]):
        return None
    if SCOPE.match(parts[0]) and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def neighbours(block, index):
    fanout = [[] for _ in index]
    fanin = [[] for _ in index]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = []
        loads = []
        for iterm in net.getITerms():
            direction = iterm.getIoType()
            cell = index[iterm.getInst().getName()]
            if direction in ("OUTPUT", "INOUT"):
                drivers.append(cell)
            if direction in ("INPUT", "INOUT"):
                loads.append(cell)
        for driver in drivers:
            for load in loads:
                if load != driver:
                    fanout[driver].append(load)
                    fanin[load].append(driver)
    return fanout, fanin


def majority(cells, others, units, strict):
    votes = Counter(units[cell] for cell in cells if units[cell] is not None)
    if not votes:
        return None
    seconds = Counter(units[cell] for cell in others if units[cell] is not None)
    ranked = sorted(votes, key=lambda unit: (-votes[unit], -seconds[unit], unit))
    if strict and len(ranked) > 1 and (votes[ranked[0]], seconds[ranked[0]]) == (votes[ranked[1]], seconds[ranked[1]]):
        return None
    return ranked[0]


def assign_units(block):
    instances = list(block.getInsts())
    if not instances:
        fail(f"block {block.getName()} has no instances")
    names = [inst.getName() for inst in instances]
    index = {name: number for number, name in enumerate(names)}
    classes = [cell_class(inst.getMaster()) for inst in instances]
    units = [unit_of_name(name) for name in names]

    # only the prefixes of registers and macros are units: tree buffers carry a net's dotted name after their own
    known = {unit for inst, unit, kind in zip(instances, units, classes) if unit and (kind in ("flop", "clock gate") or inst.getMaster().isBlock())}
    units = [unit if unit in known else None for unit in units]
    sources = ["name" if unit else None for unit in units]
    if not any(units):
        fail(f"no instance of block {block.getName()} has a unit in its name")
    fanout, fanin = neighbours(block, index)

    # fan-out first, then fan-in when fan-out finds nothing more. A tied vote waits for the other side, so a read
    # buffer feeding every decoder alike stays with the soft-bit buffer, and only the last ties go by name order.
    waiting = [cell for cell, unit in enumerate(units) if unit is None and classes[cell] != "tap"]
    for strict in (True, False):
        edges, others = fanout, fanin
        while waiting:
            found = [(cell, majority(edges[cell], others[cell], units, strict)) for cell in waiting]
            found = [(cell, unit) for cell, unit in found if unit is not None]
            if not found:
                if edges is fanin:
                    break
                edges, others = fanin, fanout
                continue
            for cell, unit in found:
                units[cell] = unit
                sources[cell] = "connectivity"
            waiting = [cell for cell in waiting if units[cell] is None]
            edges, others = fanout, fanin

    for cell, unit in enumerate(units):
        if unit is None:
            units[cell] = TOP_LEVEL
            sources[cell] = "top level"
    return [
        {"name": name, "master": inst.getMaster().getName(), "class": kind, "unit": unit, "source": source, "inst": inst}
        for name, inst, kind, unit, source in zip(names, instances, classes, units, sources)
    ]


def unit_order(name):
    return (name == TOP_LEVEL, name)
