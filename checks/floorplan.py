import re
import sys

import odb

ASPECT = 1.4
NOTCH_WIDTH = 1 / 3
NOTCH_HEIGHT = 0.40
UTILIZATION = 0.52
GROWTH = 1.15
HALO_UM = 10.0
COLUMN_X_UM = 90.0

MACROS = {
    "u_rx1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "MX"),
    "u_rx0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "R0"),
    "u_tx1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "MX"),
    "u_tx0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "R0"),
    "u_key": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "MX"),
    "u_ctx": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "R0"),
}

# Edge of every port, first match wins
PIN_SIDES = [
    (r"scan_(in|out)\[6\]", "west"),
    (r"(rx|tx|reg)_.*|clk_core|rst_core_n|clk_reg|rst_reg_n", "west"),
    (r"key_.*|clk_key|rst_key_n|scan_.*", "south"),
    (r"pka_.*", "east"),
]

CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_reg", "clk_key"]
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def overlaps(a, b, tolerance=0.001):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def clock_port(term):
    for _ in range(32):
        net = term.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        term = inst.findITerm("CLK") or inst.findITerm("A")
        if term is None:
            return None
    return None


def first_stage(inst, clock):
    net = inst.findITerm("D").getNet()
    if net is None or net.getBTerms():
        return True
    for term in net.getITerms():
        if not term.isOutputSignal():
            continue
        driver = term.getInst()
        if driver.getMaster().getName().startswith("sg13g2_tie"):
            return True
        if driver.findITerm("SCD") is not None and clock_port(driver.findITerm("CLK")) != clock:
            return True
    return False


def ports_reached(net, depth=0):
    names = {bterm.getName() for bterm in net.getBTerms()}
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and re.match(r"sg13g2_buf", inst.getMaster().getName()) and depth < 4:
            out = inst.findITerm("X")
            if out is not None and out.getNet() is not None:
                names |= ports_reached(out.getNet(), depth + 1)
    return names


def chain_loads(net, depth=0):
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if term.getMTerm().getName() == "SCD":
            found.append(term)
        elif re.match(r"sg13g2_(buf|dlygate)", master) and depth < 16:
            out = inst.findITerm("X")
            if out is not None and out.getNet() is not None:
                found += chain_loads(out.getNet(), depth + 1)
        elif inst.findITerm("X") is not None and inst.findITerm("X").getNet() is not None and ports_reached(inst.findITerm("X").getNet()):
            found.append(term)
    return found


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    if abs(width / height - ASPECT) > 0.01:
        fail(f"outline is {width / height:.3f}:1, not {ASPECT}:1")
    property = odb.dbStringProperty.find(block, "sse_notch")
    if property is None:
        fail("the block carries no notch")
        return
    keep_x, keep_y, notch_x, notch_y = (float(value) for value in property.getValue().split())
    if abs((die[2] - notch_x) / width - NOTCH_WIDTH) > 0.01:
        fail(f"notch is {(die[2] - notch_x) / width:.3f} of the width")
    if abs((die[3] - notch_y) / height - NOTCH_HEIGHT) > 0.01:
        fail(f"notch is {(die[3] - notch_y) / height:.3f} of the height")
    keep_out = (keep_x, keep_y, die[2], die[3])

    # UTILIZATION OVER THE L
    cell_area = 0.0
    macro_area = 0.0
    cells = []
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = box_um(inst.getBBox(), dbu)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master.isBlock():
            macro_area += area
            macros[inst.getName()] = inst
        elif master.isCore() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += area
            cells.append((inst, box))
        if overlaps(box, keep_out):
            fail(f"{inst.getName()} lies on the notch")
    for row in block.getRows():
        if overlaps(box_um(row.getBBox(), dbu), keep_out):
            fail(f"row {row.getName()} reaches into the notch")
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - keep_x) * (core[3] - keep_y)
    utilization = (cell_area + macro_area) / l_area
    print(f"utilization over the L-shaped core: {100 * utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)")
    if utilization > UTILIZATION + 0.01:
        fail(f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION:.0f}%")
    if utilization < UTILIZATION / GROWTH - 0.03:
        fail(f"utilization {100 * utilization:.1f}% leaves the core oversized")

    # MACROS
    placed = {}
    for role, (master_name, orientation) in MACROS.items():
        found = [inst for name, inst in macros.items()
                 if inst.getMaster().getName() == master_name and re.search(rf"(^|[./]){role}([./]|$)", name)]
        if len(found) != 1:
            fail(f"{len(found)} instances of {master_name} named {role}")
            continue
        inst = found[0]
        box = box_um(inst.getBBox(), dbu)
        placed[role] = box
        if inst.getOrient() != orientation:
            fail(f"{role} is {inst.getOrient()}, the plan has {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{role} is {inst.getPlacementStatus()}, not fixed")
        x, y = inst.getLocation()
        if x % 5 or y % 5:
            fail(f"{role} is off the manufacturing grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"{role} leaves the core")
        halo = (box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01)
        inside = [cell.getName() for cell, cell_box in cells if overlaps(cell_box, halo)]
        if inside:
            fail(f"{len(inside)} cells inside the {HALO_UM} um keep-out of {role}, such as {inside[0]}")
    roles = sorted(placed)
    for i, first in enumerate(roles):
        for second in roles[i + 1:]:
            if overlaps(placed[first], placed[second]):
                fail(f"{first} overlaps {second}")
    if len(placed) == len(MACROS):
        column = [placed[role] for role in ("u_rx1", "u_rx0", "u_tx1", "u_tx0")]
        if any(abs(box[0] - die[0] - COLUMN_X_UM) > 5 for box in column):
            fail("the buffer column is not 90 um in from the west edge")
        if any(column[i][1] >= column[i + 1][1] for i in range(3)):
            fail("the buffer column is not rx1, rx0, tx1, tx0 from the south")
        if abs(placed["u_key"][1] - core[1]) > 1 or abs(placed["u_key"][2] - core[2]) > 1:
            fail("u_key is not in the south-east corner")
        if abs(placed["u_ctx"][3] - core[3]) > 4 or placed["u_ctx"][2] > keep_x:
            fail("u_ctx is not against the north edge west of the notch")

    # PINS
    rx_mouth = (placed.get("u_rx1", (0, 0, 0, 0))[3] - 25, placed.get("u_rx0", (0, 0, 0, 0))[1] + 25)
    tx_mouth = (placed.get("u_tx1", (0, 0, 0, 0))[3] - 25, placed.get("u_tx0", (0, 0, 0, 0))[1] + 25)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {"TopMetal1"}:
                fail(f"supply pins of {name} on {sorted(layers)}, not TopMetal1 alone")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if layer not in SIGNAL_PIN_LAYERS:
            fail(f"port {name} is on {layer}")
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        wanted = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            fail(f"port {name} belongs to no interface")
        elif side != wanted:
            fail(f"port {name} is on the {side} edge, not the {wanted}")
        if (side == "north" and x > notch_x) or (side == "east" and y > notch_y):
            fail(f"port {name} is on the notch")
        if name.startswith("rx_") and not rx_mouth[0] <= y <= rx_mouth[1]:
            fail(f"port {name} is away from the receive channel")
        if name.startswith("tx_") and not tx_mouth[0] <= y <= tx_mouth[1]:
            fail(f"port {name} is away from the transmit channel")

    # ROUTING LAYERS
    tech = db.getTech()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                if shape.getTechLayer().getName() == "TopMetal2":
                    fail(f"supply net {net.getName()} has a shape on TopMetal2")
                    break
                if overlaps(box_um(shape, dbu), (notch_x, notch_y, die[2], die[3])):
                    fail(f"supply net {net.getName()} has a shape on the notch")
                    break
    metal5 = tech.findLayer("Metal5").getRoutingLevel()
    signal_top = block.getMaxRoutingLayer()
    clock_top = block.getMaxLayerForClock()
    if not 0 < signal_top <= metal5 or not 0 < clock_top <= metal5:
        fail(f"the flow routes signals up to level {signal_top} and clocks up to {clock_top}, Metal5 is {metal5}")

    # SCAN CHAINS
    flops = [inst for inst, _ in cells if inst.findITerm("CLK") is not None and inst.findITerm("GCLK") is None]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    if plain:
        fail(f"{len(plain)} flops have no scan input, such as {plain[0]}")
    chained = 0
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length = 0
        seen = set()
        ends = []
        inst = None
        while net is not None:
            reached = chain_loads(net)
            loads = [term for term in reached if term.getMTerm().getName() == "SCD"]
            ends = [term for term in reached if term.getMTerm().getName() != "SCD"]
            if len(loads) != 1:
                if len(loads) > 1:
                    fail(f"chain {index} forks at {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                fail(f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            domain = clock_port(inst.findITerm("CLK"))
            if domain != clock:
                fail(f"chain {index} holds {inst.getName()} of {domain}, not {clock}")
            length += 1
            net = inst.findITerm("Q").getNet()
        if inst is not None and first_stage(inst, clock):
            fail(f"chain {index} ends on {inst.getName()}, the first stage of a synchronizer")
        out = block.findBTerm(f"scan_out[{index}]")
        if out is None or not any(out.getName() in ports_reached(term.getInst().findITerm("X").getNet()) for term in ends):
            fail(f"chain {index} does not end at scan_out[{index}]")
        chained += length
        lengths.append(length)
    print(f"scan chains: {lengths}")
    if chained != len(flops):
        fail(f"{chained} of {len(flops)} flops are on a chain")
    core_lengths = lengths[:6]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, 0.01 * max(core_lengths)):
        fail(f"clk_core chains are unbalanced: {core_lengths}")


if __name__ == "__main__":
    main(sys.argv[1])
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")
