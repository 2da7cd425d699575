"""Hold buffer census: counts the hold buffers of a database by the endpoint that they serve.

Run as: openroad -no_splash -exit -python scripts/hold_census.py DATABASE [--prefix hold]

A hold buffer is a cell whose name starts with the prefix (the name that repair_timing gives). From each one the
script follows buffers forward to the endpoints that it delays and back to the cell or port that launches, and
puts it in one class:
  scan       every endpoint is a scan flop's SI or a lockup latch's D
  sram       every endpoint is an SRAM input (address, data, write enable)
  crossing   the launching flop's clock differs from every endpoint flop's clock
  port       launched by an input port
  other      any other endpoint
  mixed      endpoints of more than one class
It exits non-zero when the database has no hold buffer or a buffer's endpoints cannot be traced, so that an
unreadable database never counts as an empty census.
"""
import argparse
import collections
import os
import sys

import odb

from clock_trace import clock_of

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


def fail(message):
    print(f"hold census: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def endpoints(net, seen):
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName(), None))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found += endpoints(output, seen)
        else:
            found.append(("cell", inst, iterm.getMTerm().getName()))
    return found


def launcher(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_buffer(inst):
            return ("cell", inst)
        net = inst.findITerm("A").getNet()
    return None


def endpoint_class(endpoint, source_clock):
    kind, target, pin = endpoint
    if kind == "port":
        return "other"
    master = target.getMaster()
    name = master.getName()
    if master.isBlock():
        return "sram"
    if (name.startswith("SDFH") and pin == "SI") or (name.startswith("DLL") and pin == "D"):
        return "scan"
    clock_pin = "CLK" if name.startswith(("SDFH", "DFF", "DLL", "ICG")) else None
    if clock_pin and source_clock and clock_of(target, clock_pin) not in (None, source_clock):
        return "crossing"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    holds = [inst for inst in block.getInsts() if inst.getName().startswith(args.prefix) and is_buffer(inst)]
    if not holds:
        fail(f"no buffer named {args.prefix}* in {args.database}")
    counts = collections.Counter()
    masters = collections.Counter()
    for inst in holds:
        masters[inst.getMaster().getName()] += 1
        output = inst.findITerm("Y").getNet()
        if output is None:
            fail(f"{inst.getName()} drives no net")
        ends = endpoints(output, {inst.getName()})
        if not ends:
            fail(f"{inst.getName()} reaches no endpoint")
        source = launcher(inst.findITerm("A").getNet())
        if source is None:
            fail(f"{inst.getName()} has no launching cell or port")
        if source[0] == "port":
            classes = {"port"}
        else:
            launch = source[1]
            launch_name = launch.getMaster().getName()
            source_clock = clock_of(launch, "CLK") if launch_name.startswith(("SDFH", "DFF", "DLL")) else None
            classes = {endpoint_class(end, source_clock) for end in ends}
        counts[classes.pop() if len(classes) == 1 else "mixed"] += 1
    cells = sum(1 for inst in block.getInsts() if not inst.getMaster().isFiller())
    print(f"hold buffers: {len(holds)} of {cells} cells ({100.0 * len(holds) / cells:.1f}%)")
    for name in ("scan", "sram", "crossing", "port", "other", "mixed"):
        print(f"  {name:9s} {counts[name]:6d}")
    print("  masters: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    sys.stdout.flush()
    os._exit(0)


main()
