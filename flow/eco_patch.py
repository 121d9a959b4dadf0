import collections
import hashlib
import json
import math
import random
import re
import sys

import odb

sys.stdout.reconfigure(line_buffering=True)

if len(sys.argv) != 5:
    sys.exit("usage: eco_patch.py START_DB LIBERTY NEW_NETLIST OUTPUT_DIR")
start_db, liberty_path, new_path, output_dir = sys.argv[1:]

PREFIX = "eco1_"
FANOUT = 8
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def fail(message):
    print(f"ECO patch: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST READER
# Reads the flat gate netlist that synthesis writes: one instance per statement, one connection
# per line, buses as concatenations of single bits.
INSTANCE = re.compile(r"^  (sg13g2_\w+|RM_\w+) (\\\S+|\S+)\s*\(\n(.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def expand(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item for item in expression.strip("{} ").split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        item = item.strip()
        constant = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-FxXzZ]+)", item)
        if constant:
            width = int(constant.group(1))
            base = {"h": 16, "b": 2, "d": 10}[constant.group(2)]
            value = int(constant.group(3), base)
            bits += [f"const{(value >> k) & 1}" for k in reversed(range(width))]
        else:
            bits.append(net_name(item))
    return bits


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for line in body.splitlines():
            connection = CONNECTION.match(line)
            if not connection:
                fail(f"{path}: unread connection line in {name}: {line.strip()}")
            pin, expression = connection.groups()
            bits = expand(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[net_name(name)] = (master, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# CELL CLASSES
db = odb.dbDatabase.create()
odb.read_db(db, start_db)
block = db.getChip().getBlock()
if block is None:
    fail(f"{start_db} holds no block")
dbu = block.getDbUnitsPerMicron()

masters = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        masters[master.getName()] = master

outputs_of = {}


def output_pins(master_name):
    if master_name not in outputs_of:
        master = masters.get(master_name)
        if master is None:
            fail(f"no master {master_name} in the database")
        outputs_of[master_name] = {term.getName() for term in master.getMTerms() if term.getIoType() == "OUTPUT"}
    return outputs_of[master_name]


def is_leaf(master_name):
    return re.match(r"RM_|sg13g2_(s?df|dl[hl]|s?lgcp)", master_name) is not None


def is_buffer(master_name):
    return re.fullmatch(r"sg13g2_buf_\d+", master_name) is not None


def family(master_name):
    return re.sub(r"_\d+$", "", master_name)


def base_name(name):
    return name.replace("\\", "").split("$")[0]


# CELL FUNCTIONS
# Taken from the typical Liberty file, whose functions all corners share.
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(f"({text}) & MASK", f"{cell}/{pin}", "eval")
    return functions


FUNCTIONS = read_functions(liberty_path)


# SIGNATURES
# Every net gets the values of its logic over random patterns on the registers, macros, clock
# gates and ports, which are named alike in both netlists. Nets with equal values carry the same
# logic, however synthesis mapped it: a second synthesis maps unchanged logic differently. The
# patterns are biased in groups so that wide AND and OR terms also change. 1,024 patterns missed
# a change of u_ide.read_gray[0] in R21, which changes only in the last beat of a frame, so
# there are 4,096, and the patched database is checked again over another set at the end.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
BIASES = ((1, "and"), (5, "or"), (5, "and"), (2, "or")) * 4
SEED = "match"


def leaf_value(key):
    generator = random.Random(hashlib.sha256(repr((SEED, key)).encode()).digest())
    value = 0
    for group, (count, combine) in enumerate(BIASES):
        word = generator.getrandbits(256)
        for _ in range(count - 1):
            other = generator.getrandbits(256)
            word = word & other if combine == "and" else word | other
        value |= word << (256 * group)
    return value


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = output_pins(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def source(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if not is_buffer(master):
                break
            net = pins["A"]
        return net

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = key if isinstance(key, int) else leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if p not in output_pins(master)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.get((master, pin))
            if function is None:
                fail(f"no Liberty function for {master}/{pin}")
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(function, {}, scope)
            stack.pop()
        return self.values[net]

    def leaf_key(self, net):
        if net == "const0":
            return 0
        if net == "const1":
            return MASK
        if net not in self.driver:
            return ("net", net)
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        if master.startswith("sg13g2_tiehi"):
            return MASK
        if master.startswith("sg13g2_tielo"):
            return 0
        if is_leaf(master):
            if pin == "Q_N":
                return MASK & ~leaf_value(("leaf", base_name(name), "Q"))
            return ("leaf", base_name(name), pin)
        return None


def read_database():
    instances = {}
    for inst in block.getInsts():
        if is_diode(inst):
            continue
        pins = {}
        for term in inst.getITerms():
            net = term.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                pins[term.getMTerm().getName()] = net.getName()
        if pins:
            instances[inst.getName()] = (inst.getMaster().getName(), pins)
    # Inputs are named by their ports in the new netlist
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getIoType() == "INPUT" and net is not None and net.getName() != bterm.getName():
            fail(f"input port {bterm.getName()} is on net {net.getName()}")
    return instances


def is_diode(inst):
    return inst.getMaster().getName().startswith("sg13g2_antenna")


old = Netlist(read_database())
new = Netlist(read_netlist(new_path))
print(f"ECO patch: {len(old.instances)} cells with signal pins in the database, {len(new.instances)} in the new netlist")

old_leaves = {}
for name, (master, _) in old.instances.items():
    if is_leaf(master):
        if base_name(name) in old_leaves:
            fail(f"two registers of the database share the name {base_name(name)}")
        old_leaves[base_name(name)] = name
new_leaves = {base_name(name): name for name, (master, _) in new.instances.items() if is_leaf(master)}


# CHANGED ENDPOINTS
# Every input of every register, macro and clock gate, and every output port, is compared by
# its values. Clock pins are left to the clock tree step, and scan pins to the chains.
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
changed_pins = []
added_leaves = []
for base, name in sorted(new_leaves.items()):
    master, pins = new.instances[name]
    if base not in old_leaves:
        added_leaves.append(base)
        continue
    old_master, old_pins = old.instances[old_leaves[base]]
    for pin, net in sorted(pins.items()):
        if pin in output_pins(master) or pin in CLOCK_PINS:
            continue
        if pin not in old_pins:
            fail(f"{base} has a new pin {pin}")
        if new.value(net) != old.value(old_pins[pin]):
            changed_pins.append((base, pin))
removed_leaves = sorted(set(old_leaves) - set(new_leaves))

# The scan outputs carry the chains, which the new netlist does not have yet.
output_ports = sorted(b.getName() for b in block.getBTerms()
                      if b.getIoType() == "OUTPUT" and not b.getName().startswith("scan_out"))
port_nets = {b.getName(): b.getNet().getName() for b in block.getBTerms() if b.getNet() is not None}
changed_ports = [port for port in output_ports
                 if port in new.driver and new.value(port) != old.value(port_nets[port])]
by_unit = collections.Counter(base.split(".")[0] for base, _ in changed_pins)
print(f"ECO patch: {len(changed_pins)} register and macro pins change "
      f"({', '.join(f'{unit} {count}' for unit, count in by_unit.most_common())}), "
      f"{len(added_leaves)} registers are added, {len(removed_leaves)} removed, {len(changed_ports)} output ports change")
if removed_leaves:
    fail(f"registers removed, which this script does not handle: {removed_leaves[:5]}")
if changed_ports:
    fail(f"output ports change, which this script does not handle: {changed_ports[:5]}")


# DATABASE LOOKUP
def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def sinks(net):
    return [term for term in net.getITerms() if term.isInputSignal() and not is_diode(term.getInst())]


# Nets by value. A value that is nearly constant over the patterns says too little about its
# logic, so such nets are never shared with new logic.
def informative(value):
    ones = bin(value).count("1")
    return 0.01 * WIDTH < ones < 0.99 * WIDTH


nets_by_value = collections.defaultdict(list)
for net_name_ in list(old.driver) + [n for n in old.loads if n not in old.driver]:
    value = old.value(net_name_)
    if informative(value):
        nets_by_value[value].append(net_name_)


def nearest_copy(value, here):
    """The database net with this value whose loads lie nearest, with room under the fanout limit."""
    best = None
    for name in nets_by_value.get(value, []):
        net = block.findNet(name)
        if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        loads = sinks(net)
        near = min((distance(here, location(t.getInst())) for t in loads), default=0.0)
        cost = (len(loads) >= FANOUT, near)
        if best is None or cost < best[0]:
            best = (cost, net)
    return None if best is None else best[1]


# PATCH
# New logic is copied from the new netlist net by net, from each changed pin back to nets whose
# values the database already carries. New registers keep their names, so that the sign-off's
# register matching finds them; new gates and nets take a prefix.
added = []
new_nets = []
created = {}
leaf_created = {}
pending_inputs = []
serial = [0]


def new_net():
    serial[0] += 1
    net = odb.dbNet_create(block, f"{PREFIX}net_{serial[0]}")
    new_nets.append(net)
    return net


def new_instance(master_name, name):
    master = masters.get(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"could not create {name}")
    added.append(inst)
    return inst


# A tie cell serves up to 8 inputs within 80 um, as in placement.
ties = []


def tie_net(value, here):
    for tie_value, point, net in ties:
        if tie_value == value and len(sinks(net)) < FANOUT and distance(point, here) <= 80 * dbu:
            return net
    high = value == MASK
    inst = new_instance("sg13g2_tiehi" if high else "sg13g2_tielo", f"{PREFIX}tie_{len(ties)}")
    net = new_net()
    inst.findITerm("L_HI" if high else "L_LO").connect(net)
    ties.append((value, here, net))
    return net


def need(net, here):
    """A database net that carries the new netlist's net."""
    value = new.value(net)
    if value in (0, MASK):
        return tie_net(value, here)
    if value in created:
        return created[value]
    found = nearest_copy(value, here)
    if found is not None:
        return found
    source = new.source(net)
    if source not in new.driver:
        fail(f"net {net} of the new netlist has no driver and no port in the database")
    name, pin = new.driver[source]
    master, pins = new.instances[name]
    if is_leaf(master):
        inst = create_leaf(base_name(name), here)
        term = inst.findITerm(pin)
        if term.getNet() is None:
            term.connect(new_net())
        created[value] = term.getNet()
        return created[value]
    inst = new_instance(master, PREFIX + name)
    output = new_net()
    inst.findITerm(pin).connect(output)
    created[value] = output
    for input_pin, input_net in sorted(pins.items()):
        if input_pin not in output_pins(master):
            pending_inputs.append((inst, input_pin, input_net, here))
    return output


def create_leaf(base, here):
    if base not in leaf_created:
        name = new_leaves[base]
        master, pins = new.instances[name]
        inst = new_instance(SCAN_TWIN.get(master, master), name)
        leaf_created[base] = inst
        for pin, net in sorted(pins.items()):
            if pin not in output_pins(master) and pin not in CLOCK_PINS:
                pending_inputs.append((inst, pin, net, here))
    return leaf_created[base]


db_leaves = {base_name(inst.getName()): inst for inst in block.getInsts() if is_leaf(inst.getMaster().getName())}
rewired = []
for base, pin in changed_pins:
    inst = db_leaves[base]
    term = inst.findITerm(pin)
    rewired.append((term, term.getNet(), new.instances[new_leaves[base]][1][pin]))

# Places are needed to pick the nearest copy of a net, so new cells are connected in two passes:
# first to any copy, then, once their places are estimated, to the nearest one.
connections = []
for term, old_net, new_net_name in rewired:
    target = need(new_net_name, location(term.getInst()))
    connections.append((term, new_net_name))
while pending_inputs:
    inst, pin, net, here = pending_inputs.pop()
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{inst.getName()} has no pin {pin}")
    term.connect(need(net, here))
    connections.append((term, net))
unused = [base for base in added_leaves if base not in leaf_created]
if unused:
    fail(f"new registers that no changed pin reaches: {unused[:5]}")


# PLACES
# New cells start at the mean of the cells that they connect to, and placement legalizes them
# later inside the windows round them.
estimate = {inst.getName(): None for inst in added}
for _ in range(30):
    for inst in added:
        points = []
        wide = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            others = [t.getInst() for t in net.getITerms() if t.getInst() != inst and not is_diode(t.getInst())]
            if len(others) > 12:
                wide += [estimate[o.getName()] for o in others if estimate.get(o.getName()) is not None]
                continue
            for other in others:
                name = other.getName()
                if name in estimate:
                    if estimate[name] is not None:
                        points.append(estimate[name])
                else:
                    points.append(location(other))
        points = points or wide
        if points:
            estimate[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
unplaced = [name for name, point in estimate.items() if point is None]
if unplaced:
    fail(f"{len(unplaced)} new cells connect to nothing placed, for example {unplaced[:3]}")
for inst in added:
    x, y = estimate[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


# ROOM FOR NEW CELLS
# The finished database is filled. Each new cell, widest first, takes the nearest run of abutting
# fillers half as wide again as itself: the fillers are taken out and the cell is placed at the
# start of the run, in the row's orientation, so it is legal where it stands. The rest of each
# run is left for repair buffers, and placement fills what stays empty. No other filler moves.
step = 40 * dbu
rows = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_fill_"):
        rows[inst.getLocation()[1]].append(inst)
for row in rows.values():
    row.sort(key=lambda f: f.getLocation()[0])
fillers = collections.defaultdict(list)
for y, row in rows.items():
    for index, inst in enumerate(row):
        x, _ = location(inst)
        fillers[(int(x // step), int(y // step))].append((y, index))

taken = set()


def free_run(y, index, width):
    """Abutting fillers from the given one rightwards, as wide as width, or None."""
    row = rows[y]
    total = 0
    end = index
    while total < width:
        if end >= len(row) or row[end].getName() in taken:
            return None
        if end > index and row[end].getLocation()[0] != row[end - 1].getLocation()[0] + row[end - 1].getMaster().getWidth():
            return None
        total += row[end].getMaster().getWidth()
        end += 1
    return row[index:end]


def make_room(cells):
    for inst in sorted(cells, key=lambda i: (-i.getMaster().getWidth(), i.getName())):
        here = location(inst)
        width = inst.getMaster().getWidth()
        gx, gy = int(here[0] // step), int(here[1] // step)
        run = None
        for reach in range(1, 6):
            near = [key for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                    for key in fillers.get((gx + dx, gy + dy), [])]
            near.sort(key=lambda key: (distance(here, location(rows[key[0]][key[1]])), key))
            for y, index in near:
                run = free_run(y, index, width + width // 2)
                if run is not None:
                    break
            if run is not None:
                break
        if run is None:
            fail(f"no gap within 200 um of {inst.getName()}")
        taken.update(f.getName() for f in run)
        inst.setOrient(run[0].getOrient())
        inst.setLocation(*run[0].getLocation())


make_room(added)


# REWIRING
# Each connection goes to the copy of its net nearest the load. The changed pins of existing
# registers leave their old nets, which the sweep below follows.
for term, net in connections:
    value = new.value(net)
    here = location(term.getInst())
    if value in (0, MASK):
        continue
    if value in created:
        target = created[value]
    else:
        target = nearest_copy(value, here)
    if term.getNet() is not None and term.getNet() != target:
        term.disconnect()
    if term.getNet() is None:
        term.connect(target)


# CLOCKS OF NEW REGISTERS
# A new register joins the leaf net of the nearest register on its clock while that leaf drives
# fewer than 8 pins. The rest get new leaf buffers on the parent of that leaf, or on a copy of the
# parent when the parent already drives 8, so that every new leaf sits at the depth of its
# neighbours' leaves. A leaf hung higher would arrive early and break hold.
def clock_source(base):
    master, pins = new.instances[new_leaves[base]]
    return new.source(pins["CLK"])


def driver_of(net):
    return next((t for t in net.getITerms() if t.isOutputSignal()), None)


def clock_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    new_nets.append(net)
    return net


domain_flops = collections.defaultdict(list)
for base, inst in db_leaves.items():
    if inst.findITerm("SCD") is not None and base in new_leaves:
        domain_flops[clock_source(base)].append(inst)

new_leaves_at = collections.defaultdict(list)
clock_joins = []
for base in added_leaves:
    inst = leaf_created[base]
    here = location(inst)
    neighbours = domain_flops[clock_source(base)]
    if not neighbours:
        fail(f"no register of the database shares the clock of {base}")
    nearest = min(neighbours, key=lambda other: distance(here, location(other)))
    leaf = nearest.findITerm("CLK").getNet()
    if len(sinks(leaf)) < FANOUT:
        inst.findITerm("CLK").connect(leaf)
        clock_joins.append((inst.getName(), leaf.getName()))
    else:
        new_leaves_at[leaf.getName()].append(inst)

clock_buffers = []


def copy_of(parent):
    """A copy of the parent's driver on the grandparent net, and its output net."""
    parent_driver = driver_of(parent).getInst()
    grandparent = parent_driver.findITerm("A").getNet()
    if len(sinks(grandparent)) >= FANOUT:
        fail(f"the clock net {grandparent.getName()} has no room for a copy of {parent_driver.getName()}")
    copy = new_instance(parent_driver.getMaster().getName(), f"{PREFIX}clkbuf_{len(clock_buffers)}")
    clock_buffers.append(copy)
    copy.findITerm("A").connect(grandparent)
    net = clock_net(f"{PREFIX}clknet_{len(clock_buffers)}")
    copy.findITerm("X").connect(net)
    copy.setLocation(*parent_driver.getLocation())
    copy.setPlacementStatus("PLACED")
    return net


for leaf_name, flops in sorted(new_leaves_at.items()):
    leaf = block.findNet(leaf_name)
    leaf_driver = driver_of(leaf).getInst()
    parent = leaf_driver.findITerm("A").getNet()
    flops = sorted(flops, key=lambda f: location(f))
    for start in range(0, len(flops), FANOUT):
        if len(sinks(parent)) >= FANOUT:
            parent = copy_of(parent)
        group = flops[start:start + FANOUT]
        buffer = new_instance(leaf_driver.getMaster().getName(), f"{PREFIX}clkbuf_{len(clock_buffers)}")
        clock_buffers.append(buffer)
        buffer.findITerm("A").connect(parent)
        net = clock_net(f"{PREFIX}clknet_{len(clock_buffers)}")
        buffer.findITerm("X").connect(net)
        for flop in group:
            flop.findITerm("CLK").connect(net)
        x = sum(location(f)[0] for f in group) / len(group)
        y = sum(location(f)[1] for f in group) / len(group)
        buffer.setLocation(int(x), int(y))
        buffer.setPlacementStatus("PLACED")
        clock_joins.append((buffer.getName(), parent.getName()))
make_room(clock_buffers)


def clock_depth(inst):
    """Buffers between a register's clock pin and the clock port."""
    depth = 0
    net = inst.findITerm("CLK").getNet()
    while net is not None and not net.getBTerms():
        driver = driver_of(net)
        if driver is None:
            return -1
        depth += 1
        source = driver.getInst().findITerm("A") or driver.getInst().findITerm("CLK")
        net = source.getNet() if source is not None else None
    return depth


depths = []
for base in added_leaves:
    inst = leaf_created[base]
    neighbours = domain_flops[clock_source(base)]
    nearest = min((other for other in neighbours if other not in leaf_created.values()),
                  key=lambda other: distance(location(inst), location(other)))
    depths.append((inst.getName(), clock_depth(inst), nearest.getName(), clock_depth(nearest)))
mismatched = [d for d in depths if d[1] != d[3]]
print(f"ECO patch: new registers at clock depth {sorted(set(d[1] for d in depths))}, their nearest old "
      f"registers at {sorted(set(d[3] for d in depths))}, {len(mismatched)} differ")
print(f"ECO patch: {len(added_leaves) - sum(len(f) for f in new_leaves_at.values())} new registers on existing "
      f"leaves, {len(clock_buffers)} new clock buffers")


# SCAN ENABLE
# New registers take the scan enable in groups of up to 8 neighbours, each group from a buffer of
# its own on the nearest copy of the enable. In R22 each new register joined the nearest copy
# itself, which put four more loads on some of release 1.1's sg13g2_buf_1 and buf_2 leaves of the
# enable tree and slowed their other loads by 0.49 ns.
enable_buffers = []
enable_groups = collections.defaultdict(list)
for base in added_leaves:
    inst = leaf_created[base]
    if inst.findITerm("SCD") is None:
        fail(f"{base} is not a scan register")
    neighbours = domain_flops[clock_source(base)]
    nearest = min(neighbours, key=lambda other: distance(location(inst), location(other)))
    enable_groups[old.value(nearest.findITerm("SCE").getNet().getName())].append(inst)
for value, flops in sorted(enable_groups.items()):
    flops = sorted(flops, key=lambda f: location(f))
    for start in range(0, len(flops), FANOUT):
        group = flops[start:start + FANOUT]
        x = sum(location(f)[0] for f in group) / len(group)
        y = sum(location(f)[1] for f in group) / len(group)
        source = nearest_copy(value, (x, y))
        if source is None:
            fail(f"no copy of the scan enable near {group[0].getName()}")
        buffer = new_instance("sg13g2_buf_2", f"{PREFIX}scan_enable_{len(enable_buffers)}")
        enable_buffers.append(buffer)
        buffer.findITerm("A").connect(source)
        net = new_net()
        buffer.findITerm("X").connect(net)
        for flop in group:
            flop.findITerm("SCE").connect(net)
        buffer.setLocation(int(x), int(y))
        buffer.setPlacementStatus("PLACED")
make_room(enable_buffers)
print(f"ECO patch: {len(enable_buffers)} scan enable buffers for the new registers")

# SCAN
# Each new register goes into its clock's chain between the two registers where that adds the
# least wire. Links from a scan input or through hold buffers are left alone, so no port net
# changes.
scan_links = []
for base in added_leaves:
    inst = leaf_created[base]
    here = location(inst)
    neighbours = domain_flops[clock_source(base)]

    best = None
    for other in neighbours:
        link = other.findITerm("SCD").getNet()
        source = driver_of(link)
        if source is None or not is_leaf(source.getInst().getMaster().getName()):
            continue
        start = location(source.getInst())
        added_length = distance(start, here) + distance(here, location(other)) - distance(start, location(other))
        if best is None or added_length < best[0]:
            best = (added_length, other, link)
    _, after, link = best
    inst.findITerm("SCD").connect(link)
    output = inst.findITerm("Q").getNet()
    if output is None:
        output = new_net()
        inst.findITerm("Q").connect(output)
    after.findITerm("SCD").disconnect()
    after.findITerm("SCD").connect(output)
    neighbours.append(inst)
    scan_links.append((inst.getName(), after.getName()))


# DEAD LOGIC
# Cells of the old cones that now drive nothing are removed, with their diodes, until none is
# left. Registers and macros stay.
removed = []
removed_at = []
lost_nets = [(term, old_net.getName()) for term, old_net, _ in rewired if old_net is not None]
work = [old_net for _, old_net, _ in rewired if old_net is not None]
while work:
    net = work.pop()
    if net.isSpecial() or sinks(net) or net.getBTerms():
        continue
    driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
    if driver is None:
        continue
    inst = driver.getInst()
    if is_leaf(inst.getMaster().getName()):
        continue
    if any(t.getNet() is not None and (sinks(t.getNet()) or t.getNet().getBTerms())
           for t in inst.getITerms() if t.isOutputSignal()):
        continue
    inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
    for term in list(net.getITerms()):
        if is_diode(term.getInst()):
            removed.append((term.getInst().getName(), term.getInst().getMaster().getName()))
            removed_at.append(location(term.getInst()))
            odb.dbInst_destroy(term.getInst())
    removed.append((inst.getName(), inst.getMaster().getName()))
    removed_at.append(location(inst))
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    work.extend(n for n in inputs if not n.isSpecial())
    lost_nets.extend((None, n.getName()) for n in inputs if not n.isSpecial())

print(f"ECO patch: {len(added)} cells added ({len(added_leaves)} registers), {len(removed)} removed, "
      f"{len(rewired)} register pins rewired")

# CHANGED NETS
# Every net on a new cell, and every surviving net that lost a rewired pin.
changed_nets = set()
for inst in added:
    for term in inst.getITerms():
        net = term.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            changed_nets.add(net.getName())
for _, old_net_name in lost_nets:
    if block.findNet(old_net_name) is not None:
        changed_nets.add(old_net_name)

# FILLERS OUT
removed_fillers = sorted(taken)
for name in removed_fillers:
    odb.dbInst_destroy(block.findInst(name))
print(f"ECO patch: {len(removed_fillers)} fillers removed round the new cells")


# CHECK
# Every register, macro and clock-gate input of the patched database must carry the new
# netlist's logic over a second, independent set of patterns.
SEED = "check"
patched = Netlist(read_database())
check = Netlist(new.instances)
patched_leaves = {base_name(name): name for name, (master, _) in patched.instances.items() if is_leaf(master)}
differ = []
for base, name in sorted(new_leaves.items()):
    master, pins = check.instances[name]
    patched_pins = patched.instances[patched_leaves[base]][1]
    for pin, net in sorted(pins.items()):
        if pin in output_pins(master) or pin in CLOCK_PINS:
            continue
        if pin not in patched_pins or check.value(net) != patched.value(patched_pins[pin]):
            differ.append(f"{base}/{pin}")
if differ:
    fail(f"{len(differ)} pins of the patched database differ from the new netlist, for example {differ[:5]}")
print(f"ECO patch: every register, macro and clock-gate input of the patched database checked")

# FROZEN CELLS
# The ECO's sign-off compares its layout with release 1.1's placement and clock trees. Its except
# list is every cell of release 1.1 that the patch removes and every register and clock buffer
# that it adds. Fillers and antenna diodes are physical cells, which that comparison leaves out,
# and the later steps add only logic buffers, fillers and diodes, which move no cell of release
# 1.1.
listed = [name for name, master in removed if not master.startswith("sg13g2_antenna")]
listed += [inst.getName() for inst in added if is_leaf(inst.getMaster().getName())]
listed += [inst.getName() for inst in clock_buffers]
with open(f"{output_dir}/sse_eco1.frozen.toml", "w") as file:
    file.write("# Generated by flow/eco_patch.py: the cells of release 1.1 that the functional ECO removes,\n"
               "# and the registers and clock buffers that it adds. The committed copy must equal the built\n"
               "# one.\n")
    file.write("[frozen]\n")
    file.write('start = "build/finish/sse_top.odb"\n')
    file.write('keep = ["ports", "pins", "outline", "placement", "clock_tree"]\n')
    file.write('reason = "release 1.2 adds a second register to the accelerator request and key port stages, '
               'so the dead gates of the old cones are removed and the new registers and their clock leaves '
               'join the trees"\n')
    file.write("except = [\n")
    for name in sorted(listed):
        file.write('  "' + name.replace("\\", "\\\\") + '",\n')
    file.write("]\n")
print(f"ECO patch: {len(listed)} cells listed as removed from or added to release 1.1's placement and trees")

odb.write_db(db, f"{output_dir}/patched.odb")
report = {
    "removed_fillers": sorted(removed_fillers),
    "changed_nets": sorted(changed_nets),
    "changed_pins": [f"{base}/{pin}" for base, pin in changed_pins],
    "added_registers": added_leaves,
    "added": sorted(inst.getName() for inst in added),
    "added_masters": dict(collections.Counter(inst.getMaster().getName() for inst in added)),
    "removed": sorted(name for name, master in removed if not master.startswith("sg13g2_antenna")),
    "removed_diodes": sorted(name for name, master in removed if master.startswith("sg13g2_antenna")),
    "removed_masters": dict(collections.Counter(master for _, master in removed)),
    "new_nets": sorted(net.getName() for net in new_nets),
    "clock_joins": clock_joins,
    "clock_depths": depths,
    "scan_links": scan_links,
}
with open(f"{output_dir}/patch.json", "w") as file:
    json.dump(report, file, indent=1)
