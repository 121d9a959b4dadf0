import collections
import fnmatch
import os
import re
import sys

import odb

CLOCK_PORTS = ["clk_core", "clk_reg", "clk_key"]
TIED_CLOCK_PINS = {"A_BIST_CLK"}  # SRAM BIST clock, held low by a tie cell
TIE_LOW = "sg13g2_tielo"
LISTED = 20
NAMED = 10
ODB_MAGIC = b"EHTABDAN"


def read_lists(tech_dir):
    text = open(os.path.join(tech_dir, "tech.tcl")).read()
    lists = {}
    for name in ("dont_use", "clock_cells"):
        found = re.findall(rf"^set\s+{name}\s+\[list\s+([^\]\[]*)\]\s*$", text, re.M)
        if len(found) != 1 or not found[0].split():
            raise ValueError(f"tech.tcl sets {name} {len(found)} times or to an empty list")
        lists[name] = found[0].split()
        listing = os.path.join(tech_dir, f"{name}.txt")
        if os.path.exists(listing):
            lines = [line.strip() for line in open(listing) if line.strip() and not line.startswith("#")]
            if sorted(lines) != sorted(lists[name]):
                raise ValueError(f"{name}.txt and tech.tcl disagree")
    return lists["dont_use"], lists["clock_cells"]


def banned(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def is_gate(inst):
    return inst.findITerm("GCLK") is not None


def sources(net):
    return [term.getInst() for term in net.getITerms() if term.isOutputSignal()]


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def walk(port, block, clock_cells):
    bterm = block.findBTerm(port)
    if bterm is None:
        return None, [f"no port {port}"]
    root = bterm.getNet()
    if root is None:
        return None, [f"port {port} has no net"]
    nets = []
    seen = {root.getId()}
    queue = [root]
    drivers = {}
    dummies = {}
    sinks = collections.Counter()
    reached = set()
    faults = []

    while queue:
        net = queue.pop(0)
        nets.append(net)

        # DRIVERS OF THE NET
        net_sources = sources(net)
        if len(net_sources) + (net is root) > 1:
            names = ", ".join(f"{inst.getName()} ({inst.getMaster().getName()})" for inst in net_sources)
            faults.append(f"clock net {net.getName()} has more than one driver: {'port ' + port + ', ' if net is root else ''}{names}")
        for inst in net_sources:
            drivers[inst.getName()] = inst
        outputs = [other.getName() for other in net.getBTerms() if other.getIoType() != "INPUT"]
        if outputs:
            faults.append(f"clock net {net.getName()} reaches output port {outputs[0]}")

        # LOADS OF THE NET
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            pin = term.getMTerm()
            if pin.getSigType() == "CLOCK":
                reached.add((inst.getName(), pin.getName()))
                kind = "macro" if master.isBlock() else ("clock gate" if is_gate(inst) else "register")
                sinks[f"{kind} {pin.getName()}"] += 1
                if not is_gate(inst):
                    continue
            elif master.isBlock() or any(other.getSigType() == "CLOCK" for other in master.getMTerms()):
                faults.append(f"clock net {net.getName()} reaches data pin {inst.getName()}/{pin.getName()} ({master.getName()})")
                continue
            elif not any(other.getIoType() in ("OUTPUT", "INOUT") and other.getSigType() not in ("POWER", "GROUND")
                         for other in master.getMTerms()):
                sinks[f"{master.getName()} {pin.getName()}"] += 1  # antenna diode
                continue
            # A cell whose outputs load nothing is a dummy load of the tree.
            driven = [out for out in output_nets(inst) if len(out.getITerms()) + len(out.getBTerms()) > 1]
            if not driven:
                dummies[inst.getName()] = inst
                continue
            drivers[inst.getName()] = inst
            for out in driven:
                if out.getId() not in seen:
                    seen.add(out.getId())
                    queue.append(out)

    # CELLS OUTSIDE THE CLOCK LIST
    for kind, cells in (("drivers", drivers), ("dummy loads", dummies)):
        outside = collections.defaultdict(list)
        for name, inst in sorted(cells.items()):
            if inst.getMaster().getName() not in clock_cells:
                outside[inst.getMaster().getName()].append(name)
        for master, names in sorted(outside.items()):
            faults.append(f"{len(names)} {kind} of the {port} network use {master}, not a clock cell: "
                          + " ".join(names[:NAMED]) + (" ..." if len(names) > NAMED else ""))
    return (nets, drivers, dummies, sinks, reached), faults


def check(path, dont_use, clock_cells):
    faults = []
    if not os.path.isfile(path):
        return [f"no database {path}"]

    # OpenDB aborts the process on a file that is not a database, so the header is read first.
    with open(path, "rb") as stream:
        if stream.read(8) != ODB_MAGIC:
            return [f"{path} is not an OpenDB database"]
    database = odb.dbDatabase.create()
    try:
        if odb.read_db(database, path) is None or database.getChip() is None or database.getChip().getBlock() is None:
            return [f"cannot read {path}"]
        block = database.getChip().getBlock()
        print(f"{path}: block {block.getName()}")

        # LISTS AGAINST THE LIBRARIES
        masters = {master.getName() for lib in database.getLibs() for master in lib.getMasters()}
        unknown = [name for name in clock_cells if name not in masters]
        if unknown:
            faults.append(f"clock cells unknown to the database: {' '.join(unknown)}")

        # DON'T-USE CELLS
        instances = block.getInsts()
        barred = [inst for inst in instances if banned(inst.getMaster().getName(), dont_use)]
        print(f"  instances checked: {len(instances)}, on a don't-use master: {len(barred)}")
        for inst in barred:
            faults.append(f"{inst.getName()} uses the don't-use cell {inst.getMaster().getName()}")

        # CLOCK NETWORKS
        all_drivers = collections.Counter()
        all_dummies = collections.Counter()
        all_reached = set()
        for port in CLOCK_PORTS:
            result, found = walk(port, block, clock_cells)
            faults += found
            if result is None:
                continue
            nets, drivers, dummies, sinks, reached = result
            all_reached |= reached
            all_drivers.update(inst.getMaster().getName() for inst in drivers.values())
            all_dummies.update(inst.getMaster().getName() for inst in dummies.values())
            print(f"  {port}: {len(nets)} nets, {len(drivers)} drivers, {len(dummies)} dummy loads, sinks "
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(sinks.items())))
            if not sum(sinks.values()):
                faults.append(f"the {port} network reaches no sink")
        for kind, counts in (("drivers", all_drivers), ("dummy loads", all_dummies)):
            print(f"  clock-network {kind} by master: "
                  + (", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "none"))

        # UNCLOCKED SINKS
        # A clock pin that no port reaches is fed by a tie, logic or a broken net.
        unclocked = collections.defaultdict(list)
        for inst in instances:
            for term in inst.getITerms():
                pin = term.getMTerm()
                if pin.getSigType() != "CLOCK" or (inst.getName(), pin.getName()) in all_reached:
                    continue
                net = term.getNet()
                if (pin.getName() in TIED_CLOCK_PINS and net is not None
                        and [cell.getMaster().getName() for cell in sources(net)] == [TIE_LOW]):
                    continue
                unclocked[net].append(f"{inst.getName()}/{pin.getName()}")
        for net, pins in unclocked.items():
            if net is None:
                faults.append(f"{len(pins)} clock pins have no net, such as {pins[0]}")
                continue
            names = ", ".join(f"{cell.getName()} ({cell.getMaster().getName()})" for cell in sources(net)) or "no cell"
            faults.append(f"{len(pins)} clock pins on net {net.getName()} are reached from no clock port, "
                          f"such as {pins[0]}, the net is driven by {names}")
    finally:
        odb.dbDatabase.destroy(database)
    return faults


def main():
    if len(sys.argv) < 3:
        print("usage: cell_use.py TECH_DIR DATABASE.odb ...")
        return False
    try:
        dont_use, clock_cells = read_lists(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the cell lists: {error}")
        return False
    print(f"don't-use cells: {len(dont_use)}, clock cells: {' '.join(clock_cells)}")

    passed = True
    for path in sys.argv[2:]:
        try:
            faults = check(path, dont_use, clock_cells)
        except Exception as error:
            faults = [f"check of {path} crashed: {error!r}"]
        for fault in faults[:LISTED]:
            print(f"  FAIL {fault}")
        if len(faults) > LISTED:
            print(f"  and {len(faults) - LISTED} more")
        print(f"  {path}: {len(faults)} violations")
        passed = passed and not faults
    return passed


if __name__ == "__main__":
    passed = main()
    print("CELL USE PASS" if passed else "CELL USE FAIL")
    sys.exit(0 if passed else 1)
