"""Lists the nets whose wires reach one of their own instance pins at a point that is not one of
that pin's stored access points (those of every pin-access class of its master), and with OUT
destroys those nets' wires, so that a continued route draws them again from their guides.

The detailed router raises DRT-1231 and stops when a tile holds a wire end on a pin while none
of that pin's access points lies in the tile (runs/route_steps.rst). A wire that reaches the pin
away from every access point is what lets that happen, so the nets listed here are the ones that
can stop a continuation.

Usage: openroad -python -exit flow/off_access.py IN.odb REPORT [OUT.odb]"""
import odb, sys, time

t0 = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

access = {}  # (master, mterm) -> set of (x, y, layer) relative to the instance location
for ap in block.getAccessPoints():
    mpin = ap.getMPin()
    if mpin is None:
        continue
    key = (mpin.getMaster().getName(), mpin.getMTerm().getName())
    p = ap.getPoint()
    access.setdefault(key, set()).add((p[0], p[1], ap.getLayer().getName()))
print(f"off_access: {sum(len(v) for v in access.values())} access points on {len(access)} master pins")

POINT_OPS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
flagged_nets = []
touches = checked = 0
lines = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    pins = []
    for it in net.getITerms():
        shapes = [(l.getName(), r.xMin(), r.yMin(), r.xMax(), r.yMax()) for l, r in it.getGeometries()]
        if shapes:
            pins.append((it, shapes))
    if not pins:
        continue
    points = []  # (x, y, layer) where the wire can touch a pin
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    last = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in POINT_OPS:
            p = dec.getPoint()
            last = (p[0], p[1]) if isinstance(p, (list, tuple)) else (p.x(), p.y())
            points.append((last[0], last[1], dec.getLayer().getName()))
        elif op == odb.dbWireDecoder.TECH_VIA or op == odb.dbWireDecoder.VIA:
            via = dec.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else dec.getVia()
            if last is not None:
                points.append((last[0], last[1], via.getBottomLayer().getName()))
                points.append((last[0], last[1], via.getTopLayer().getName()))
    bad = []
    for it, shapes in pins:
        inst = it.getInst()
        loc = inst.getLocation(); loc = (loc[0], loc[1]) if isinstance(loc, (list, tuple)) else (loc.x(), loc.y())
        aps = access.get((inst.getMaster().getName(), it.getMTerm().getName()), set())
        for (x, y, layer) in points:
            if any(layer == l and x0 <= x <= x1 and y0 <= y <= y1 for l, x0, y0, x1, y1 in shapes):
                touches += 1
                if (x - loc[0], y - loc[1], layer) not in aps:
                    bad.append(f"{inst.getName()}/{it.getMTerm().getName()} {x} {y} {layer}")
    checked += 1
    if bad:
        flagged_nets.append(net)
        lines.append(net.getName() + ": " + "; ".join(sorted(set(bad))))

with open(sys.argv[2], "w") as f:
    f.write("\n".join(lines) + ("\n" if lines else ""))
print(f"off_access: {checked} nets checked, {touches} pin touches, {len(flagged_nets)} nets touch a pin away from its access points ({time.time() - t0:.0f} s)")
if len(sys.argv) > 3:
    for net in flagged_nets:
        odb.dbWire.destroy(net.getWire())
    odb.write_db(db, sys.argv[3])
    print(f"off_access: wires of {len(flagged_nets)} nets destroyed, written {sys.argv[3]}")
