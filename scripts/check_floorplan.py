import argparse
import os
import re
import sys
import tomllib

import odb

from clock_trace import clock_of

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = (1.8, 2.2)
CHANNEL = (9.0, 12.0)
CHAINS = 8
SOUTH = ["vox_out", "band_out", "band_in", "coef", "vox_in"]
PIN_LAYERS = {"M5", "M7"}
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SCAN_ENABLE = "scan_en"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
PLAIN_FLOPS = ("DFF",)
RAIL_REACH = 8.0

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    box = inst.getBBox()
    return um(block, box.getDX()) * um(block, box.getDY())


def bank_and_buffers(block):
    banks = {}
    buffers = {}
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        match = re.search(r"gen_(bank|buffer)\\?\[(\d+)\\?\]", name)
        if master == "fakeram_256x64" and match and match.group(1) == "bank":
            banks[int(match.group(2))] = inst
        elif master == "fakeram7_64x256" and match and match.group(1) == "buffer":
            buffers[int(match.group(2))] = inst
    return banks, buffers


def pin_side(inst):
    box = inst.getBBox()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "clk":
            pin = iterm.getBBox()
            return "west" if pin.xMin() - box.xMin() < box.xMax() - pin.xMax() else "east"
    return "none"


def check_outline(block, floorplan_block):
    core = floorplan_block.getCoreArea()
    core_area = um(floorplan_block, core.dx()) * um(floorplan_block, core.dy())
    used = 0.0
    for inst in floorplan_block.getInsts():
        if not inst.getMaster().getName().startswith("TAPCELL"):
            used += area(floorplan_block, inst)
    utilization = 100 * used / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core at the floorplan, target {UTILIZATION}%")
    aspect = core.dx() / core.dy()
    report("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"core {um(floorplan_block, core.dx()):.2f} x "
           f"{um(floorplan_block, core.dy()):.2f} um, {aspect:.2f}:1")


def check_macros(db, block, config):
    banks, buffers = bank_and_buffers(block)
    if sorted(banks) != list(range(8)) or sorted(buffers) != list(range(2)):
        report("macros", False, f"banks {sorted(banks)} and buffers {sorted(buffers)} found")
        return
    core = block.getCoreArea()
    grid = db.getTech().getManufacturingGrid()
    m4 = set(block.findTrackGrid(db.getTech().findLayer("M4")).getGridY())
    faults = []
    for inst in list(banks.values()) + list(buffers.values()):
        x, y = inst.getLocation()
        if x % grid or y % grid:
            faults.append(f"{inst.getName()} off the manufacturing grid")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is not fixed")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            if (pin.yMin() + pin.yMax()) // 2 not in m4:
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} off the M4 tracks")
                break
    middle = (core.xMin() + core.xMax()) / 2
    for pair in range(4):
        west = banks[pair]
        east = banks[4 + pair]
        channel = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        if pin_side(west) != "east" or pin_side(east) != "west":
            faults.append(f"pair {pair}: bank {pair} pins {pin_side(west)}, bank {4 + pair} pins {pin_side(east)}")
        if not CHANNEL[0] <= channel <= CHANNEL[1]:
            faults.append(f"pair {pair}: channel {channel:.2f} um")
        for inst in (west, east):
            if inst.getBBox().yMax() != core.yMax():
                faults.append(f"{inst.getName()} not flush with the north edge")
            on_west = inst.getBBox().xMax() < middle
            if on_west != (pair < 2):
                faults.append(f"{inst.getName()} in the wrong half")
    if pin_side(buffers[0]) != "west" or pin_side(buffers[1]) != "east":
        faults.append(f"column buffers face {pin_side(buffers[0])} and {pin_side(buffers[1])}")
    if buffers[0].getBBox().xMax() > buffers[1].getBBox().xMin():
        faults.append("column buffer 0 is not west of buffer 1")
    for inst in buffers.values():
        box = inst.getBBox()
        if box.xMin() < banks[5].getBBox().xMax() or box.xMax() > banks[2].getBBox().xMin():
            faults.append(f"{inst.getName()} outside the middle of the core")
    report("macros", not faults, "; ".join(faults) or "banks paired and mirrored, buffers facing west and east, "
           "on grid and track")


def check_keepouts(block, config):
    banks, buffers = bank_and_buffers(block)
    dbu = block.getDbUnitsPerMicron()
    halo_x = int(float(config["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = int(float(config["MACRO_ROWS_HALO_Y"]) * dbu)
    macros = [inst.getBBox() for inst in list(banks.values()) + list(buffers.values())]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMin() < macro.xMax() + halo_x and box.xMax() > macro.xMin() - halo_x
                    and box.yMin() < macro.yMax() + halo_y and box.yMax() > macro.yMin() - halo_y):
                intruders.append(inst.getName())
                break
    report("halos", not intruders, f"{len(intruders)} cells inside the macro halos "
           f"{intruders[:3] if intruders else ''}".strip())

    blockages = [(b.getBBox(), b.getMaxDensity()) for b in block.getBlockages() if b.getMaxDensity() > 0]
    missing = []
    for pair in range(4):
        left = banks[pair].getBBox().xMax()
        right = banks[4 + pair].getBBox().xMin()
        if not any(box.xMin() <= left and box.xMax() >= right and box.yMax() >= banks[pair].getBBox().yMax()
                   for box, _ in blockages):
            missing.append(f"channel {pair}")
    for index, side in ((0, "west"), (1, "east")):
        box = buffers[index].getBBox()
        edge = box.xMin() if side == "west" else box.xMax()
        if not any(b.yMin() <= box.yMin() and b.yMax() >= box.yMax() and (b.xMax() == edge or b.xMin() == edge)
                   for b, _ in blockages):
            missing.append(f"buffer {index} pin strip")
    report("keep-outs", not missing, "; ".join(missing) or
           f"{len(blockages)} partial blockages over the bank channels and buffer pin strips")


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        boxes += list(bpin.getBoxes())
    return boxes


def check_pins(block):
    die = block.getDieArea()
    banks, _ = bank_and_buffers(block)
    south = []
    north = []
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(bterm)
        if not boxes:
            faults.append(f"{bterm.getName()} unplaced")
            continue
        box = boxes[0]
        if box.getTechLayer().getName() not in PIN_LAYERS:
            faults.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
        if box.yMin() == die.yMin():
            south.append((box.xMin(), bterm.getName()))
        elif box.yMax() == die.yMax():
            north.append((box.xMin(), bterm.getName()))
        else:
            faults.append(f"{bterm.getName()} on neither the north nor the south edge")

    expected = []
    for bus in SOUTH:
        width = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith(f"{bus}_data["))
        expected += [f"{bus}_data[{bit}]" for bit in range(width)] + [f"{bus}_valid", f"{bus}_ready"]
    placed = [name for _, name in sorted(south)]
    if placed != expected:
        first = next((i for i, (a, b) in enumerate(zip(placed, expected)) if a != b), min(len(placed), len(expected)))
        faults.append(f"south pin order differs at position {first}: "
                      f"{placed[first] if first < len(placed) else 'none'} where "
                      f"{expected[first] if first < len(expected) else 'none'} belongs")
    west_group = banks[5].getBBox().xMax()
    east_group = banks[2].getBBox().xMin()
    for x, name in north:
        if not west_group < x < east_group:
            faults.append(f"{name} on the north edge outside the middle")
            break
    report("pins", not faults, "; ".join(faults[:4]) or
           f"{len(south)} south pins in bus order with the least significant bit west, {len(north)} north, M5/M7")


def trace_scan(net, latches):
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(inst)
        elif master.startswith(BUFFERS) or master.startswith("DLL"):
            output = inst.findITerm("Q" if master.startswith("DLL") else "Y").getNet()
            if output is not None:
                before = len(found)
                found += trace_scan(output, latches)
                if master.startswith("DLL") and len(found) > before:
                    latches.append(inst)
    return found


def data_source(iterm):
    net = iterm.getNet()
    while net is not None:
        driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith(BUFFERS + INVERTERS):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def functional_loads(net):
    loads = [bterm for bterm in net.getBTerms() if not bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            continue
        if master.startswith(BUFFERS + INVERTERS):
            output = inst.findITerm("Y").getNet()
            loads += functional_loads(output) if output is not None else []
        else:
            loads.append(iterm)
    return loads


def first_stage(flop):
    # a flop that samples another clock's flop and feeds one flop of its own clock alone has a synchroniser's
    # shape, and a chain that ends on it gives the crossing a second load at scan_out
    source = data_source(flop.findITerm("D"))
    if source is None or not source.getMaster().getName().startswith("SDFH") or clock_of(source) == clock_of(flop):
        return False
    loads = functional_loads(flop.findITerm("QN").getNet())
    return (len(loads) == 1 and isinstance(loads[0], odb.dbITerm) and loads[0].getMTerm().getName() == "D"
            and loads[0].getInst().getMaster().getName().startswith("SDFH")
            and clock_of(loads[0].getInst()) == clock_of(flop))


def scan_enable_loads(block):
    reached = {}
    port = block.findBTerm(SCAN_ENABLE)
    pending = [(port.getNet(), False)] if port is not None and port.getNet() is not None else []
    while pending:
        net, inverted = pending.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(BUFFERS + INVERTERS):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append((output, inverted != master.startswith(INVERTERS)))
            else:
                reached[(inst.getName(), iterm.getMTerm().getName())] = inverted
    return reached


def check_chains(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(PLAIN_FLOPS)]
    ports = {prefix: sum(1 for bterm in block.getBTerms() if bterm.getName().startswith(prefix + "["))
             for prefix in ("scan_in", "scan_out")}
    lengths = []
    ends = []
    faults = []
    lockup_faults = []
    lockups = 0
    if plain:
        faults.append(f"{len(plain)} flops without scan, {plain[0]} first")
    for prefix, count in ports.items():
        if count != CHAINS:
            faults.append(f"{count} {prefix} ports")
    seen = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            faults.append(f"scan_in[{chain}] unconnected")
            continue
        latches = []
        targets = trace_scan(port.getNet(), latches)
        length = 0
        previous = None
        while True:
            if len(targets) != 1:
                faults.append(f"chain {chain} branches or stops after {length} flops")
                break
            target = targets[0]
            if isinstance(target, odb.dbBTerm):
                if target.getName() != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {target.getName()}")
                else:
                    lengths.append(length)
                    ends.append((chain, previous))
                break
            if target.getName() in seen:
                faults.append(f"chain {chain} loops at {target.getName()}")
                break
            seen.add(target.getName())
            length += 1
            clock = clock_of(target)
            launch = clock_of(previous) if previous else None
            if launch and clock != launch and not latches:
                lockup_faults.append(f"chain {chain} passes from {launch} to {clock} without a lockup latch")
            for latch in latches:
                lockups += 1
                if not latch.getMaster().getName().startswith("DLL") or clock_of(latch) != launch:
                    lockup_faults.append(f"{latch.getName()} on chain {chain} is not a low-transparent latch on "
                                         f"{launch}")
            previous = target
            latches = []
            targets = trace_scan(target.findITerm("QN").getNet(), latches)
    if seen != flops:
        faults.append(f"{len(flops - seen)} scan flops on no chain")
    report("chains", not faults, "; ".join(faults[:4]) or
           f"{CHAINS} chains from scan_in to scan_out hold all {len(flops)} scan flops, each once")

    # the stitch splits the flops into equal bands, so lengths differ by one at most
    balanced = len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1
    report("chain balance", balanced, f"{len(lengths)} complete chains of {min(lengths, default=0)} to "
           f"{max(lengths, default=0)} flops")
    report("lockups", not lockup_faults, "; ".join(lockup_faults[:4]) or
           f"{lockups} lockup latches, one at each change of clock domain")

    synchronisers = [f"chain {chain} ends on {flop.getName()}, a synchroniser's first stage"
                     for chain, flop in ends if flop is not None and first_stage(flop)]
    if len(ends) != CHAINS:
        synchronisers.append(f"only {len(ends)} of {CHAINS} chains reach their scan_out")
    report("chain ends", not synchronisers, "; ".join(synchronisers[:4]) or
           f"{len(ends)} chains end on flops outside any synchroniser")

    reached = scan_enable_loads(block)
    missing = []
    counts = {"SDFH": 0, "ICG": 0}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        kind = next((kind for kind in counts if master.startswith(kind)), None)
        if kind is None:
            continue
        counts[kind] += 1
        state = reached.get((inst.getName(), "SE"))
        if state is None:
            missing.append(f"{SCAN_ENABLE} does not reach {inst.getName()}/SE")
        elif state:
            missing.append(f"{SCAN_ENABLE} reaches {inst.getName()}/SE inverted")
    report("scan enable", not missing, "; ".join(missing[:4]) or
           f"{SCAN_ENABLE} reaches SE of {counts['SDFH']} scan flops and {counts['ICG']} clock gates "
           "through buffers")


def check_layers(db, block, config, limits):
    faults = []
    top = limits.get("routing", {}).get("top_layer", SIGNAL_TOP)
    supply = limits.get("routing", {}).get("top_supply_layer", "M9")
    if config.get("MAX_ROUTING_LAYER") != top:
        faults.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the signal top is {top}")
    if config.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        faults.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    tech = db.getTech()
    top_level = tech.findLayer(top).getRoutingLevel()
    shape = odb.dbShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(net.getWire())
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                faults.append(f"{net.getName()} routed on {layer.getName()}")
                break
    mesh = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer():
                    mesh.add(box.getTechLayer().getName())
        for bterm in net.getBTerms():
            for box in pin_boxes(bterm):
                if box.getTechLayer().getName() != supply:
                    faults.append(f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}")
                    break
    if not SUPPLY_LAYERS <= mesh:
        faults.append(f"no supply mesh on {sorted(SUPPLY_LAYERS - mesh)}")
    report("layers", not faults, "; ".join(faults[:4]) or
           f"signals {config.get('MIN_ROUTING_LAYER')} to {top}, supply wires on {', '.join(sorted(mesh))}, "
           f"supply pins on {supply}")


def via_bottom(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getName() if via else None


def check_supplies(block):
    faults = []
    loose = [inst.getName() for inst in block.getInsts() for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND")
             and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
    if loose:
        faults.append(f"{len(loose)} supply pins on no supply net, {loose[0]} first")
    banks, buffers = bank_and_buffers(block)
    for inst in list(banks.values()) + list(buffers.values()):
        box = inst.getBBox()
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            vias = 0
            for swire in iterm.getNet().getSWires():
                for wire in swire.getWires():
                    if (wire.isVia() and via_bottom(wire) == "M4" and box.xMin() <= wire.xMin()
                            and wire.xMax() <= box.xMax() and box.yMin() <= wire.yMin() and wire.yMax() <= box.yMax()):
                        vias += 1
            if not vias:
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} reaches no strap")
    report("supplies", not faults, "; ".join(faults[:4]) or
           "every supply pin on its net, every macro supply pin strapped from M5")


def check_rails(block):
    # every followpin rail must meet a strap, and no point of it may lie further than RAIL_REACH from a via stack
    faults = []
    count = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        rails = []
        vias = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    if via_bottom(box) == "M2":
                        vias.setdefault((box.yMin() + box.yMax()) // 2, []).append((box.xMin() + box.xMax()) // 2)
                elif box.getTechLayer().getName() == "M2" and box.getDX() > box.getDY():
                    rails.append(box)
        for rail in rails:
            count += 1
            middle = (rail.yMin() + rail.yMax()) // 2
            xs = sorted(x for x in vias.get(middle, []) if rail.xMin() <= x <= rail.xMax())
            if not xs:
                faults.append(f"{net.getName()} rail at y {um(block, middle):.2f} from x {um(block, rail.xMin()):.2f} "
                              f"to {um(block, rail.xMax()):.2f} meets no strap")
                continue
            reach = max([xs[0] - rail.xMin(), rail.xMax() - xs[-1]] + [(b - a) / 2 for a, b in zip(xs, xs[1:])])
            if um(block, reach) > RAIL_REACH:
                faults.append(f"{net.getName()} rail at y {um(block, middle):.2f} is {um(block, reach):.1f} um from "
                              "its nearest strap")
    report("rails", count > 0 and not faults, "; ".join(faults[:4]) or
           (f"each of {count} followpin rails meets a strap within {RAIL_REACH:g} um of every point" if count
            else "no followpin rail found"))


COPIES = {"record": r"u_sweep_sequencer\.replay_records\\?\[(\d+)\\?\]",
          "beat": r"u_coef_port\.beat\\?\[(\d+)\\?\]"}
COPY_WIDTH = 128
# four 10-bit coefficients and the 4-bit base channel of each view's 64-bit record; the flow removes the
# flops of the unused field
RECORD_USED = 44
SIDED_ENDPOINTS = [
    (r"gen_lane\\?\[(\d)\\?\]", lambda lane: lane),
    (r"u_band_store\.sweep_address\\?\[(\d+)\\?\]", lambda bit: (bit // 8 % 4) // 2),
    (r"u_sweep_sequencer\.replay_address\\?\[(\d+)\\?\]", lambda bit: (bit // 8 % 4) // 2),
    (r"u_band_store\.gen_bank\\?\[(\d)\\?\]", lambda bank: (bank % 4) // 2),
]


def endpoint_side(inst):
    for pattern, side in SIDED_ENDPOINTS:
        match = re.match(pattern, inst.getName())
        if match:
            return side(int(match.group(1)))
    return None


def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("SDFH", "DFF", "DLL", "ICG"))


def reached_endpoints(flops):
    # forward through the logic of one cycle; scan inputs are left out, since the chains cross the sides
    seen = set()
    endpoints = set()
    nets = [flop.findITerm("QN").getNet() for flop in flops]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if sequential(inst):
                if iterm.getMTerm().getName() != "SI":
                    endpoints.add(inst.getName())
                continue
            nets += [item.getNet() for item in inst.getITerms() if item.isOutputSignal()]
    return endpoints


def check_copies(block):
    faults = []
    summary = []
    for name, pattern in COPIES.items():
        flops = {}
        for inst in block.getInsts():
            match = re.match(pattern, inst.getName())
            if match and sequential(inst):
                flops[int(match.group(1))] = inst
        used = [side * COPY_WIDTH + 64 * view + bit for side in range(2) for view in range(2)
                for bit in range(RECORD_USED)]
        missing = [index for index in used if index not in flops]
        if missing:
            faults.append(f"{name}: {len(missing)} of {len(used)} copy flops of the used fields missing")
            continue
        for side in range(2):
            endpoints = reached_endpoints([flops[index] for index in used if index // COPY_WIDTH == side])
            sides = [endpoint_side(inst) for inst in map(block.findInst, endpoints)]
            crossing = sides.count(1 - side)
            own = sides.count(side)
            if crossing:
                faults.append(f"{name} copy {side} reaches {crossing} endpoints of the other side")
            if not own:
                faults.append(f"{name} copy {side} reaches no endpoint of its own side")
            summary.append(f"{name} {side}: {own}")
    report("record copies", not faults, "; ".join(faults) or
           "both copies of the replay record and the held beat placed, each reaching only its own side's lanes "
           "and bank addresses (" + ", ".join(summary) + " endpoints)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", default="signoff/icd_engine.limits.toml")
    args = parser.parse_args()

    config = settings(args.config)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    _, floorplan_block = load(args.floorplan)
    db, block = load(args.placed)

    check_outline(block, floorplan_block)
    check_macros(db, block, config)
    check_keepouts(block, config)
    check_pins(block)
    check_chains(block)
    check_layers(db, block, config, limits)
    check_supplies(block)
    check_rails(block)
    check_copies(block)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


main()
