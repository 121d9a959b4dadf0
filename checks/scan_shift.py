#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAIN_DOMAINS = ["clk_core"] * 6 + ["clk_reg", "clk_key"]
KEY_PORT = {"key_data", "key_stream", "key_slot", "key_last"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


class NetlistError(Exception):
    pass


# PARSER
def parse_net(tokens, position):
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            net, position = parse_net(tokens, position)
            nets.extend(net)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if token == ")":
        return [], position
    name = token
    position += 1
    if tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return [name], position


def parse_netlist(path):
    with open(path) as file:
        tokens = TOKEN.findall(file.read())
    cells = {}
    aliases = []
    inputs = set()
    modules = 0
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
        if token in ("module", "wire", "output", "inout", "input"):
            end = tokens.index(";", position)
            if token == "input":
                names = [name for name in tokens[position + 1:end] if name not in ("[", "]", ":", ",")]
                width = re.fullmatch(r"\[(\d+):(\d+)\]", "".join(tokens[position + 1:position + 6]))
                if width:
                    base = names[2]
                    low, high = sorted((int(width.group(1)), int(width.group(2))))
                    inputs.update(f"{base}[{bit}]" for bit in range(low, high + 1))
                else:
                    inputs.update(names)
            position = end + 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token == "assign":
            left, position = parse_net(tokens, position + 1)
            position += 1
            right, position = parse_net(tokens, position)
            aliases.extend(zip(right, left))
            position += 1
            continue
        master = token
        name = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise NetlistError(f"cannot parse the statement at '{master} {name}'")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"cannot parse the pins of {name}")
            pin = tokens[position + 1]
            nets, position = parse_net(tokens, position + 3)
            position += 1
            pins[pin] = nets
        if tokens[position + 1] != ";":
            raise NetlistError(f"cannot parse the end of {name}")
        position += 2
        cells[name] = (master, pins)
    if modules != 1:
        raise NetlistError(f"expected one flat module, found {modules}")
    return cells, aliases, inputs


# CONNECTIVITY
class Design:
    def __init__(self, path):
        self.cells, aliases, self.inputs = parse_netlist(path)
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master, pins)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for source, target in aliases:
            self.loads[source].append(("assign", target))
            self.drivers[target] = ("assign", source)
        self.flops = sorted(name for name, (master, pins) in self.cells.items() if "SCD" in pins)
        self.flop_set = set(self.flops)

    @staticmethod
    def output_pins(master, pins):
        if master.startswith("RM_"):
            return {"A_DOUT"}
        return {pin for pin in pins if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")}

    def single(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Yields (instance, pin, inverted) for every load reached through buffers and inverters.
    def reach(self, net, inverted=False, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return
        seen.add(net)
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                yield from self.reach(pin, inverted, seen)
                continue
            master = self.cells[name][0]
            if BUFFER.match(master) and pin == "A":
                yield from self.reach(self.single(name, "X"), inverted, seen)
            elif INVERTER.match(master) and pin == "A":
                yield from self.reach(self.single(name, "Y"), not inverted, seen)
            else:
                yield name, pin, inverted

    # The input port behind a net through buffers and inverters, with its parity.
    def source_port(self, net):
        inverted = False
        for depth in range(64):
            if net in self.inputs:
                return net, inverted
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                return None, inverted
            if name == "assign":
                net = pin
                continue
            master = self.cells[name][0]
            if BUFFER.match(master):
                net = self.single(name, "A")
            elif INVERTER.match(master):
                net = self.single(name, "A")
                inverted = not inverted
            else:
                return None, inverted
        return None, inverted

    def clock_port(self, net):
        for depth in range(64):
            if net in self.inputs:
                return net
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                return None
            if name == "assign":
                net = pin
                continue
            master = self.cells[name][0]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.single(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.single(name, "CLK")
            else:
                return None
        return None


# CHAINS
def scan_links(design, net, inverted, gate):
    flops = []
    tails = []
    for name, pin, parity in design.reach(net, inverted):
        if pin == "SCD" and name in design.flop_set:
            flops.append((name, parity))
        elif name == gate and pin != "A":
            tails.append((name, parity))
    return flops, tails


def trace_chain(design, index):
    gate = f"\\u_scan.u_scan_out_{index}"
    if gate not in design.cells:
        raise NetlistError(f"chain {index}: no instance u_scan.u_scan_out_{index}")
    if design.source_port(design.single(gate, "A")) != ("scan_mode", False):
        raise NetlistError(f"chain {index}: input A of u_scan.u_scan_out_{index} is not scan_mode")
    net = f"scan_in[{index}]"
    inverted = False
    chain = []
    on_chain = set()
    while True:
        flops, tails = scan_links(design, net, inverted, gate)
        if len(flops) + len(tails) != 1:
            where = chain[-1][0] if chain else net
            found = ", ".join(name for name, _ in flops + tails) or "nothing"
            raise NetlistError(f"chain {index}: after {where} the chain reaches {found}")
        if tails:
            chain.append(("scan_out", tails[0][1]))
            return chain
        name, parity = flops[0]
        if name in on_chain:
            raise NetlistError(f"chain {index}: loops back to {name}")
        on_chain.add(name)
        chain.append((name, parity))
        net = design.single(name, "Q")
        inverted = False
        if net is None:
            net = design.single(name, "Q_N")
            inverted = True
        if net is None:
            raise NetlistError(f"chain {index}: {name} drives no net")


def check_chain(design, index, chain, enable_nets):
    problems = []
    domains = defaultdict(int)
    for name, _ in chain[:-1]:
        domains[design.clock_port(design.single(name, "CLK"))] += 1
        if (design.single(name, "SCE"), False) not in enable_nets:
            problems.append(f"chain {index}: SCE of {name} is not on the scan enable")
    if set(domains) != {CHAIN_DOMAINS[index]}:
        summary = ", ".join(f"{domain or 'unknown'} {count}" for domain, count in sorted(domains.items(), key=str))
        problems.append(f"chain {index}: clocks are {summary}, expected {CHAIN_DOMAINS[index]}")
    return problems


def enable_reach(design):
    source = design.single("\\u_scan.u_scan_enable", "X") if "\\u_scan.u_scan_enable" in design.cells else None
    if source is None:
        raise NetlistError("no output net on u_scan.u_scan_enable")
    nets = {(source, False)}
    pending = [(source, False)]
    while pending:
        net, inverted = pending.pop()
        for name, pin in design.loads.get(net, []):
            if name == "assign":
                following = (pin, inverted)
            elif BUFFER.match(design.cells[name][0]) and pin == "A":
                following = (design.single(name, "X"), inverted)
            elif INVERTER.match(design.cells[name][0]) and pin == "A":
                following = (design.single(name, "Y"), not inverted)
            else:
                continue
            if following not in nets:
                nets.add(following)
                pending.append(following)
    return nets


# KEY REGISTERS
# The register name of a flop, less its escape, bit and Yosys cell type.
def register(name):
    return re.sub(r"\[\d+\]$", "", name.lstrip("\\").split("$")[0])


def key_register(name):
    base = register(name)
    port = base.removeprefix("u_ide.")
    return base.startswith(("u_ide.storage_", "u_ide.key_skid_")) or port in KEY_PORT


# A reference from the testbench to a net of the flat netlist.
def reference(net):
    bit = re.fullmatch(r"(\\\S+)(\[\d+\])", net)
    if bit:
        return f"dut.{bit.group(1)} {bit.group(2)}"
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def reset_nets(design):
    nets = set()
    for name in design.flops:
        for pin in ("RESET_B", "SET_B"):
            net = design.single(name, pin) if pin in design.cells[name][1] else None
            if net is not None and not re.match(r"\d+'", net):
                nets.add(net)
    return sorted(nets)


# TESTBENCH PARAMETERS
def vector(bits):
    return f"{len(bits)}'b" + "".join("1" if bit else "0" for bit in reversed(bits))


def write_places(file, name, places):
    count = len(places)
    file.write(f"localparam int {name}_COUNT = {count};\n")
    file.write(f"localparam int {name}_CHAIN [{count}] = '{{" + ", ".join(str(chain) for chain, _ in places) + "};\n")
    file.write(f"localparam int {name}_POSITION [{count}] = '{{" + ", ".join(str(position) for _, position in places) + "};\n")


def write_parameters(path, chains, storage, keys, resets):
    lengths = [len(chain) - 1 for chain in chains]
    longest = max(lengths)
    prefix = []
    totals = []
    for chain in chains:
        parity = False
        bits = []
        for _, inverted in chain:
            parity ^= inverted
            bits.append(parity)
        totals.append(bits[-1])
        prefix.append(bits[:-1] + [False] * (longest - len(bits) + 1))
    with open(path, "w") as file:
        file.write(f"localparam int LONGEST = {longest};\n")
        file.write("localparam int LENGTH [8] = '{" + ", ".join(map(str, lengths)) + "};\n")
        file.write("localparam bit INVERT [8] = '{" + ", ".join(str(int(bit)) for bit in totals) + "};\n")
        file.write("localparam bit [LONGEST-1:0] PREFIX [8] = '{\n")
        file.write(",\n".join("  " + vector(bits) for bits in prefix) + "\n};\n")
        write_places(file, "STORAGE", storage)
        write_places(file, "KEY", keys)
        file.write(f"localparam int RESET_NETS = {len(resets)};\n")
        file.write("`define RESET_PIN_NETS {" + ", ".join(reference(net) for net in resets) + "}\n")


def main():
    if len(sys.argv) != 4:
        print("usage: scan_shift.py NETLIST PARAMETERS ORDER", file=sys.stderr)
        return 1
    design = Design(sys.argv[1])
    if not design.flops:
        raise NetlistError("the netlist has no scan flops")
    enable_nets = enable_reach(design)

    chains = []
    problems = []
    for index in range(8):
        chain = trace_chain(design, index)
        chains.append(chain)
        problems += check_chain(design, index, chain, enable_nets)
        inverted = sum(parity for _, parity in chain)
        print(f"chain {index}: {CHAIN_DOMAINS[index]}, {len(chain) - 1} flops, "
              f"{chain[0][0]} to {chain[-2][0]}, {inverted} inverting links")

    # COVERAGE
    on_chains = {name for chain in chains for name, _ in chain[:-1]}
    missing = [name for name in design.flops if name not in on_chains]
    print(f"scan flops: {len(design.flops)}, on chains: {len(on_chains)}")
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    storage = []
    for index, chain in enumerate(chains):
        for position, (name, _) in enumerate(chain[:-1]):
            if "u_ide" in name and "storage" in name:
                storage.append((index, position))
    print(f"key FIFO storage flops on chains: {len(storage)}")
    if not storage:
        problems.append("no flop named u_ide ... storage is on a chain")

    keys = []
    found = defaultdict(int)
    for index, chain in enumerate(chains):
        for position, (name, _) in enumerate(chain[:-1]):
            if key_register(name):
                keys.append((index, position))
                base = register(name).removeprefix("u_ide.")
                found["storage" if base.startswith("storage_") else "skid" if base.startswith("key_skid_") else "port"] += 1
    print(f"key registers on chains: {found['storage']} storage, {found['port']} port, {found['skid']} skid")
    if not found["port"]:
        problems.append("no flop of the key port register (key_data, key_stream, key_slot, key_last) is on a chain")

    resets = reset_nets(design)
    print(f"nets on flop reset and set pins: {len(resets)}")
    if not resets:
        problems.append("no flop has a reset or set pin")

    for problem in problems:
        print(problem)
    if problems:
        return 1
    write_parameters(sys.argv[2], chains, storage, keys, resets)
    with open(sys.argv[3], "w") as file:
        for index, chain in enumerate(chains):
            for position, (name, inverted) in enumerate(chain[:-1]):
                file.write(f"{index} {position} {name.lstrip(chr(92))}{' inverted' if inverted else ''}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"scan chain trace: {error}")
        sys.exit(1)
