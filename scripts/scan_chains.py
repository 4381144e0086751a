import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    if os.environ.get("SCAN_CHAINS_CHILD"):
        sys.exit("scan_chains: openroad -python gives no odb module")
    os.environ["SCAN_CHAINS_CHILD"] = "1"
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

CHAINS = 32
BALANCE_LIMIT = 0.10
SOUTH_LIMIT_UM = 20.0
END_DOMAIN = "core_clk"
DOMAINS = ("core_clk", "cap_clk", "fab_clk")
SCAN_ENABLE = "scan_en"

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFHx[123]_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^(DLL|DHL)")
# a lockup latch is transparent while its clock is low, so that it holds the launching flop's data over the
# clock's high phase: a DLL latch of any drive and threshold flavor (repair may resize the DLLx1 LVT that
# stitching inserts); drive and flavor change only its timing, which sign-off times
LOCKUP = re.compile(r"^DLLx[0-9]+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx")
CLOCK_REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
OUT_BUFFER = re.compile(r"^BUF")
SYNC_PREFIXES = ["u_reset_sync", "u_regs.u_req_sync", "u_regs.u_ack_sync"]
SYNC_MODULES = ("sigx_sync", "sigx_reset_sync")
ANY_SYNC = re.compile(r"(^|[./])[^./]*_sync[./]stage1")


def clean(name):
    return name.replace("\\", "")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"scan_chains: cannot read {path}")
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"scan_chains: {path} holds no block")
    return database, block


def is_output(iterm):
    return iterm.getIoType() == "OUTPUT"


def driver(net):
    for iterm in net.getITerms():
        if is_output(iterm):
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if is_output(iterm):
            return iterm.getNet()
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


class Clock:
    def __init__(self, port, source, inversions, note):
        self.port = port
        self.source = source
        self.inversions = inversions
        self.note = note


class Tracer:
    def __init__(self, block, repeaters):
        self.block = block
        self.repeaters = repeaters
        self.dbu = block.getDbUnitsPerMicron()
        self.south = block.getDieArea().yMin()
        self.clocks = {}
        self.enables = {}
        self.sync_prefixes = list(SYNC_PREFIXES)
        try:
            for modinst in block.getModInsts():
                if modinst.getMaster().getName().startswith(SYNC_MODULES):
                    self.sync_prefixes.append(clean(modinst.getHierarchicalName()).replace("/", "."))
        except AttributeError:
            pass

    def south_um(self, inst):
        return (inst.getBBox().yMin() - self.south) / self.dbu

    def is_sync_first(self, name):
        name = clean(name)
        name = name.replace("/", ".")
        return any(name.startswith(prefix + ".stage1") for prefix in self.sync_prefixes) or bool(ANY_SYNC.search(name))

    # clock root by the driver chain: repeaters and inverters of the tree, clock gates (GCLK from CLK)
    def clock(self, net):
        if net is None:
            return Clock(None, None, 0, "clock pin unconnected")
        if net.getId() in self.clocks:
            return self.clocks[net.getId()]
        start = net
        source = None
        inversions = 0
        seen = set()
        result = None
        while result is None:
            if net.getId() in seen:
                result = Clock(None, None, 0, f"clock loop at net {clean(net.getName())}")
                break
            seen.add(net.getId())
            found = driver(net)
            if found is None:
                result = Clock(None, None, 0, f"net {clean(net.getName())} has no driver")
            elif isinstance(found, odb.dbBTerm):
                result = Clock(clean(found.getName()), source or net, inversions, "")
            else:
                inst = found.getInst()
                master = inst.getMaster().getName()
                inputs = signal_inputs(inst)
                if CLOCK_GATE.match(master):
                    source = source or net
                    net = pin_net(inst, "CLK")
                elif CLOCK_REPEATER.match(master) and len(inputs) == 1:
                    inversions += bool(INVERTER.match(master))
                    net = inputs[0].getNet()
                else:
                    result = Clock(None, None, 0, f"net {clean(net.getName())} driven by {clean(inst.getName())} ({master})")
                if net is None and result is None:
                    result = Clock(None, None, 0, f"clock path through {clean(inst.getName())} unconnected")
        self.clocks[start.getId()] = result
        return result

    def enable_root(self, net):
        if net is None:
            return "unconnected"
        if net.getId() in self.enables:
            return self.enables[net.getId()]
        start = net
        inversions = 0
        root = None
        for _ in range(64):
            found = driver(net)
            if found is None:
                root = f"undriven net {clean(net.getName())}"
            elif isinstance(found, odb.dbBTerm):
                root = clean(found.getName()) if inversions % 2 == 0 else "~" + clean(found.getName())
            else:
                inst = found.getInst()
                master = inst.getMaster().getName()
                inputs = signal_inputs(inst)
                if REPEATER.match(master) and len(inputs) == 1 and inputs[0].getNet() is not None:
                    inversions += bool(INVERTER.match(master))
                    net = inputs[0].getNet()
                    continue
                root = f"{clean(inst.getName())} ({master})"
            break
        self.enables[start.getId()] = root
        return root

    # scan loads of a chain net (SI pins, lockup D pins, scan_out ports); without --repeaters only the
    # stitch stage's own buffers, one after scan_in and one before scan_out, are followed
    def successors(self, net, from_port=False):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inversions, buffers = stack.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and clean(bterm.getName()).startswith("scan_out["):
                    found.append(("port", bterm, inversions, buffers))
            for iterm in current.getITerms():
                if is_output(iterm):
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, inversions, buffers))
                elif LATCH.match(master) and pin == "D":
                    found.append(("lockup", inst, inversions, buffers))
                elif REPEATER.match(master) and len(signal_inputs(inst)) == 1:
                    after = output_net(inst)
                    if after is None:
                        continue
                    step = bool(INVERTER.match(master))
                    if self.repeaters:
                        stack.append((after, inversions + step, buffers + 1))
                    elif from_port and OUT_BUFFER.match(master) and buffers == 0:
                        stack.append((after, inversions, 1))
                    elif OUT_BUFFER.match(master) and buffers == 0:
                        for bterm in after.getBTerms():
                            if bterm.getIoType() == "OUTPUT" and clean(bterm.getName()).startswith("scan_out["):
                                found.append(("port", bterm, inversions, 1))
        return found

    def has_repeater_load(self, net):
        return any(REPEATER.match(iterm.getInst().getMaster().getName()) for iterm in net.getITerms() if not is_output(iterm))


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = []
        self.links = []
        self.inversions = 0
        self.repeaters = 0
        self.complete = False


def trace(block, repeaters):
    tracer = Tracer(block, repeaters)
    misses = []
    owner = {}
    chains = []

    for k in range(CHAINS):
        chain = Chain(k)
        chains.append(chain)
        start = block.findBTerm(f"scan_in[{k}]")
        end_name = f"scan_out[{k}]"
        if start is None or start.getNet() is None:
            misses.append(f"chain {k}: port scan_in[{k}] missing or unconnected")
            continue
        net = start.getNet()
        last = f"scan_in[{k}]"
        previous = None
        lockup = None
        while True:
            loads = tracer.successors(net, from_port=previous is None and lockup is None)
            if not loads:
                hint = " (a repeater sits on it; --repeaters follows those)" if not repeaters and tracer.has_repeater_load(net) else ""
                misses.append(f"chain {k}: breaks after {last}: net {clean(net.getName())} feeds no SI pin, lockup latch or scan_out port{hint}")
                break
            if len(loads) > 1:
                names = ", ".join(sorted(clean(load[1].getName()) for load in loads))
                misses.append(f"chain {k}: net {clean(net.getName())} after {last} forks to {names}")
                break
            kind, item, inversions, buffers = loads[0]
            chain.inversions += inversions
            chain.repeaters += buffers
            if kind == "port":
                name = clean(item.getName())
                if name != end_name:
                    misses.append(f"chain {k}: reaches {name}, not {end_name}, after {last}")
                elif lockup is not None:
                    misses.append(f"chain {k}: ends on lockup latch {last}")
                elif previous is None:
                    misses.append(f"chain {k}: holds no flop")
                else:
                    chain.complete = True
                break
            name = clean(item.getName())
            if item.getId() in owner:
                other = owner[item.getId()]
                if other == k:
                    misses.append(f"chain {k}: loops back to {name}")
                else:
                    misses.append(f"chain {k}: joins chain {other} at {name}")
                break
            owner[item.getId()] = k
            master = item.getMaster().getName()
            if kind == "lockup":
                if not LOCKUP.match(master):
                    misses.append(f"chain {k}: lockup latch {name} is {master}, not a DLL latch (transparent while the clock is low)")
                if previous is None:
                    misses.append(f"chain {k}: lockup latch {name} follows scan_in[{k}]")
                elif lockup is not None:
                    misses.append(f"chain {k}: two lockup latches in a row, {clean(lockup.getName())} and {name}")
                else:
                    latch_net = pin_net(item, "CLK")
                    flop_net = pin_net(previous, "CLK")
                    if repeaters:
                        latch_clock = tracer.clock(latch_net)
                        flop_clock = tracer.clock(flop_net)
                        same = latch_clock.source is not None and latch_clock.source == flop_clock.source and latch_clock.inversions == flop_clock.inversions
                    else:
                        same = latch_net is not None and flop_net is not None and latch_net.getId() == flop_net.getId()
                    if not same:
                        latch_text = clean(latch_net.getName()) if latch_net else "nothing"
                        flop_text = clean(flop_net.getName()) if flop_net else "nothing"
                        misses.append(f"chain {k}: lockup latch {name} clocked by {latch_text}, not by the clock of {clean(previous.getName())} ({flop_text})")
                chain.lockups.append(name)
                lockup = item
                last = name
                net = pin_net(item, "Q")
                if net is None:
                    misses.append(f"chain {k}: lockup latch {name} has no Q net")
                    break
                continue

            if not SCAN_FLOP.match(master):
                misses.append(f"chain {k}: flop {name} is {master}, not an SDFH scan flop")
            enable = tracer.enable_root(pin_net(item, "SE"))
            if enable != SCAN_ENABLE:
                misses.append(f"chain {k}: flop {name} takes SE from {enable}, not {SCAN_ENABLE}")
            clock = tracer.clock(pin_net(item, "CLK"))
            domain = clock.port
            if domain not in DOMAINS:
                misses.append(f"chain {k}: flop {name} clock not traced to {', '.join(DOMAINS)}: {clock.note or domain}")
            if previous is not None:
                before = tracer.clock(pin_net(previous, "CLK")).port
                if before != domain and lockup is None:
                    misses.append(f"chain {k}: {clean(previous.getName())} ({before}) to {name} ({domain}) without a lockup latch")
                elif before == domain and lockup is not None:
                    misses.append(f"chain {k}: lockup latch {clean(lockup.getName())} between two {domain} flops")
            chain.links.append((item.getName(), lockup.getName() if lockup is not None else None))
            chain.flops.append(item)
            chain.inversions += 1
            previous = item
            lockup = None
            last = name
            net = pin_net(item, "QN")
            if net is None:
                misses.append(f"chain {k}: flop {name} has no QN net")
                break

        if not chain.flops:
            continue
        for position, inst in (("first", chain.flops[0]), ("last", chain.flops[-1])):
            if position == "last" and not chain.complete:
                continue
            name = clean(inst.getName())
            domain = tracer.clock(pin_net(inst, "CLK")).port
            if domain != END_DOMAIN:
                misses.append(f"chain {k}: {position} flop {name} is in {domain}, not {END_DOMAIN}")
            distance = tracer.south_um(inst)
            if distance > SOUTH_LIMIT_UM:
                misses.append(f"chain {k}: {position} flop {name} lies {distance:.2f} um from the south edge, over {SOUTH_LIMIT_UM:.0f}")
        if chain.complete and tracer.is_sync_first(chain.flops[-1].getName()):
            misses.append(f"chain {k}: ends on synchronizer first stage {clean(chain.flops[-1].getName())}")

    # every flop and latch in exactly one chain
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if (FLOP.match(master) or LATCH.match(master)) and inst.getId() not in owner:
            kind = "flop" if FLOP.match(master) else "latch"
            misses.append(f"{kind} {clean(inst.getName())} ({master}) is in no chain")

    # a net left with a scan port's name but off that port becomes the port again in the written netlist
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not clean(name).startswith(("scan_in[", "scan_out[")):
            continue
        namesake = block.findNet(name)
        if namesake is not None and (bterm.getNet() is None or namesake.getId() != bterm.getNet().getId()):
            found = driver(namesake)
            source = "no driver" if found is None else f"driven by {clean(found.getInst().getName())}" if isinstance(found, odb.dbITerm) else "driven by a port"
            misses.append(f"port {clean(name)}: net {clean(namesake.getName())} ({source}) is not on the port but bears its name, "
                          f"so the written netlist drives the port twice")

    counts = [len(chain.flops) for chain in chains]
    mean = sum(counts) / len(counts)
    balance = (max(counts) - min(counts)) / mean if mean else float("inf")
    if balance > BALANCE_LIMIT:
        misses.append(f"balance: {balance:.4f} over {BALANCE_LIMIT:.2f} (flops per chain {min(counts)} to {max(counts)}, mean {mean:.1f})")
    return tracer, chains, misses, balance


def report_lines(tracer, chains, balance):
    lines = ["chain flops lockups repeaters parity first first_south_um last last_south_um"]
    for chain in chains:
        if chain.flops:
            first, last = chain.flops[0], chain.flops[-1]
            ends = f"{clean(first.getName())} {tracer.south_um(first):.2f} {clean(last.getName())} {tracer.south_um(last):.2f}"
        else:
            ends = "- - - -"
        parity = chain.inversions % 2 if chain.complete else "broken"
        lines.append(f"{chain.index} {len(chain.flops)} {len(chain.lockups)} {chain.repeaters} {parity} {ends}")
    counts = [len(chain.flops) for chain in chains]
    lockups = sum(len(chain.lockups) for chain in chains)
    lines.append(f"summary: {sum(counts)} flops in {len(chains)} chains, {lockups} lockup latches, "
                 f"shortest {min(counts)}, longest {max(counts)}, balance {balance:.4f} (limit {BALANCE_LIMIT:.2f})")
    return lines


def check(path, repeaters):
    _, block = load(path)
    return trace(block, repeaters)


def self_test(path, repeaters, folder):
    tracer, chains, baseline, _ = check(path, repeaters)
    known = set(baseline)
    complete = [chain for chain in chains if chain.complete and len(chain.flops) >= 3]
    print(f"self-test: {len(baseline)} miss(es) on the database as given, {len(complete)} complete chains of three flops or more")
    if len(complete) < 2:
        print("self-test: needs two complete chains of three flops or more")
        return 1
    a, b = complete[0], complete[1]
    os.makedirs(folder, exist_ok=True)
    failures = 0

    def names(chain):
        return [inst.getName() for inst in chain.flops]

    def find(block, name):
        inst = block.findInst(name)
        if inst is None:
            raise RuntimeError(f"instance {name} not found in the copy")
        return inst

    def reconnect(inst, pin, net):
        iterm = inst.findITerm(pin)
        iterm.disconnect()
        if net is not None:
            iterm.connect(net)

    def port_net(block, name):
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"port {name} not found in the copy")
        return bterm.getNet()

    def mutated(label, change, expect):
        nonlocal failures
        database, block = load(path)
        try:
            what = change(block)
        except RuntimeError as error:
            print(f"self-test {label}: could not be made: {error}")
            failures += 1
            return
        if what is None:
            return
        target = os.path.join(folder, f"{label}.odb")
        odb.write_db(database, target)
        _, _, misses, _ = check(target, repeaters)
        fresh = [miss for miss in misses if miss not in known]
        caught = [miss for miss in fresh if re.search(expect, miss)]
        print(f"self-test {label}: {what}: {'caught' if caught else 'MISSED'}")
        for miss in caught[:3]:
            print(f"    {miss}")
        failures += not caught

    def swap_si(block):
        first = find(block, names(a)[1])
        second = find(block, names(b)[1])
        first_net = pin_net(first, "SI")
        second_net = pin_net(second, "SI")
        reconnect(first, "SI", second_net)
        reconnect(second, "SI", first_net)
        return f"SI of {clean(names(a)[1])} (chain {a.index}) and {clean(names(b)[1])} (chain {b.index}) swapped"

    def leave_out(block):
        middle = find(block, names(a)[1])
        after = find(block, names(a)[2])
        reconnect(after, "SI", pin_net(middle, "SI"))
        reconnect(middle, "SI", None)
        return f"{clean(names(a)[1])} taken out of chain {a.index}"

    def remove_lockup(block):
        for chain in chains:
            for position, (name, lockup) in enumerate(chain.links):
                if lockup is not None:
                    latch = find(block, lockup)
                    flop = find(block, name)
                    reconnect(flop, "SI", pin_net(latch, "D"))
                    odb.dbInst.destroy(latch)
                    return f"lockup latch {clean(lockup)} before {clean(name)} (chain {chain.index}) removed"
        print("self-test remove_lockup: the database holds no lockup latch, so this case is not run")
        return None

    def high_latch(block):
        for chain in chains:
            for name, lockup in chain.links:
                if lockup is not None:
                    latch = find(block, lockup)
                    flavor = latch.getMaster().getName().rsplit("_", 1)[1]
                    master = block.getDataBase().findMaster(f"DHLx1_ASAP7_75t_{flavor}")
                    if master is None:
                        raise RuntimeError(f"no DHLx1 of flavor {flavor}")
                    latch.swapMaster(master)
                    return f"lockup latch {clean(lockup)} (chain {chain.index}) swapped for {master.getName()}"
        print("self-test high_latch: the database holds no lockup latch, so this case is not run")
        return None

    def change_domain(block):
        flop = find(block, names(a)[1])
        reconnect(flop, "CLK", port_net(block, "cap_clk"))
        return f"{clean(names(a)[1])} (chain {a.index}) moved to cap_clk"

    def end_on_sync(block):
        last = find(block, names(b)[-1])
        new_name = "u_regs.u_ack_sync.stage1_self_test"
        if block.findInst(new_name) is not None:
            raise RuntimeError(f"{new_name} exists")
        last.rename(new_name)
        return f"last flop of chain {b.index} renamed {new_name}"

    def move_north(block):
        first = find(block, names(a)[0])
        die = block.getDieArea()
        first.setLocation(first.getLocation()[0], (die.yMin() + die.yMax()) // 2)
        return f"first flop {clean(names(a)[0])} of chain {a.index} moved to mid-height"

    def fork(block):
        second = find(block, names(b)[0])
        reconnect(second, "SI", port_net(block, f"scan_in[{a.index}]"))
        return f"SI of {clean(names(b)[0])} (chain {b.index}) moved onto scan_in[{a.index}]"

    def shorten(block):
        half = len(a.flops) // 2
        first = find(block, names(a)[0])
        middle = find(block, names(a)[half])
        reconnect(middle, "SI", pin_net(first, "SI"))
        reconnect(first, "SI", None)
        return f"chain {a.index} starts at its flop {half}, {clean(names(a)[half])}"

    def stale_port_net(block):
        def clear(index):
            port = block.findBTerm(f"scan_out[{index}]")
            namesake = block.findNet(port.getName())
            return namesake is None or (port.getNet() is not None and namesake.getId() == port.getNet().getId())

        free = [chain.index for chain in complete if clear(chain.index)]
        if not free:
            print("self-test stale_port_net: every complete chain's scan_out already has a stray namesake net, so this case is not run")
            return None
        index = free[0]
        port = block.findBTerm(f"scan_out[{index}]")
        old = port.getNet()
        master = block.getDataBase().findMaster("BUFx2_ASAP7_75t_L")
        port.disconnect()
        if old.getName() != port.getName():
            old.rename(port.getName())
        moved = odb.dbNet.create(block, "self_test_port_net")
        port.connect(moved)
        buffer = odb.dbInst.create(block, master, "self_test_port_buffer")
        buffer.findITerm("A").connect(old)
        buffer.findITerm("Y").connect(moved)
        return f"scan_out[{index}] moved behind a buffer, its old net named like the port"

    mutated("swap_si", swap_si, r"reaches scan_out|joins chain")
    mutated("leave_out", leave_out, re.escape(clean(names(a)[1])) + r" .*is in no chain")
    mutated("remove_lockup", remove_lockup, r"without a lockup latch")
    mutated("high_latch", high_latch, r"not a DLL latch")
    mutated("change_domain", change_domain, r"without a lockup latch")
    mutated("end_on_sync", end_on_sync, r"ends on synchronizer first stage")
    mutated("move_north", move_north, r"first flop .* from the south edge")
    mutated("fork", fork, r"forks to")
    mutated("shorten", shorten, r"^balance:")
    mutated("stale_port_net", stale_port_net, r"drives the port twice")
    shutil.rmtree(folder, ignore_errors=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="trace and check the scan chains of a database")
    parser.add_argument("database")
    parser.add_argument("--report", help="file for the chain table")
    parser.add_argument("--repeaters", action="store_true",
                        help="follow buffers and inverters on chain nets, as repair inserts after stitching")
    parser.add_argument("--self-test", action="store_true", help="run the check on broken copies of the database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"scan_chains: no database {args.database}")

    if args.self_test:
        folder = os.path.join("build", "scan", "scan_chains_self_test")
        failures = self_test(args.database, args.repeaters, folder)
        print(f"self-test: {'all cases caught' if not failures else f'{failures} case(s) missed or not made'}")
        sys.exit(1 if failures else 0)

    tracer, chains, misses, balance = check(args.database, args.repeaters)
    lines = report_lines(tracer, chains, balance)
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"scan_chains {args.database}: {len(misses)} miss(es)")
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
