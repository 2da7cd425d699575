import argparse
import collections
import os
import re
import sys

import openroad

UNITS = [
    ("lane 0", "gen_lane[0].u_lane."),
    ("lane 1", "gen_lane[1].u_lane."),
    ("lane reduction", "u_lane_reduction."),
    ("update unit", "u_update_unit."),
    ("prior unit", "u_prior_unit."),
    ("voxel store", "u_voxel_store."),
    ("band store", "u_band_store."),
    ("column store", "u_column_store."),
    ("band in port", "u_band_in_port."),
    ("band out port", "u_band_out_port."),
    ("coefficient port", "u_coef_port."),
    ("voxel in port", "u_vox_in_port."),
    ("voxel out port", "u_vox_out_port."),
    ("register port", "u_axi_regs."),
    ("sweep sequencer", "u_sweep_sequencer."),
    ("engine control", "u_engine_control."),
]

# top-level ports by the unit behind them
PORTS = [
    ("band in port", ("band_in_",)),
    ("band out port", ("band_out_",)),
    ("coefficient port", ("coef_",)),
    ("voxel in port", ("vox_in_",)),
    ("voxel out port", ("vox_out_",)),
    ("register port", ("s_axi_", "irq")),
    ("scan ports", ("scan_",)),
]

# cells that the flow adds, by the names that its steps give them
INSERTED = [
    ("hold buffers", r"hold\d+"),
    ("clock tree buffers", r"clkbuf_\S+"),
    ("clock tree loads", r"clkload\d+"),
    ("clock tree delay buffers", r"delaybuf_\d+_\w+"),
    ("axi_clk root delay", r"axi_clk_root_delay_\d+"),
    ("repair place*", r"place\d+"),
    ("repair input*", r"input\d+"),
    ("repair output*", r"output\d+"),
    ("repair wire*", r"wire\d+"),
    ("repair load_slew*", r"load_slew\d+"),
    ("repair max_cap*", r"max_cap\d+"),
    ("repair rebuffer*", r"rebuffer\d+"),
    ("repair split*", r"split\d+"),
    ("repair clone*", r"clone\d+"),
    ("scan ports", r"scan_(in|out)_buffer_\d+"),
    ("scan lockup latches", r"scan_lockup_\d+"),
    ("taps", r"TAP_TAPCELL_ROW_\w+"),
    ("row end caps", r"PHY_EDGE_ROW_\w+"),
]

SHARED = "shared logic"
MACROS = "SRAM macros"
TIES = "tie cells"
FILL = "fill"
DECAP = "decap"
UNIT_ROWS = [row for row, _ in UNITS]
ROWS = UNIT_ROWS + [SHARED, MACROS, TIES] + list(dict.fromkeys(row for row, _ in INSERTED)) + [FILL, DECAP]
NOT_COUNTED = (MACROS, "taps", "row end caps", FILL, DECAP)

# the synthesized netlist is flat, and the mapper names its logic cells by number
ANONYMOUS = re.compile(r"_\d+_(_\d+)?")
FILLER = re.compile(r"FILLER_\w+")


def fail(message):
    print(f"unit cells: FAIL {message}")
    sys.stdout.flush()
    os._exit(1)


def unit_of_name(name):
    for row, prefix in UNITS:
        if name.startswith(prefix):
            return row
    return None


def unit_of_port(name):
    for row, prefixes in PORTS:
        if name.startswith(prefixes):
            return row
    return None


def row_of(inst, name):
    master = inst.getMaster()
    unit = unit_of_name(name)
    if master.isBlock():
        return MACROS if unit else None
    if unit:
        return unit
    if ANONYMOUS.fullmatch(name):
        return TIES if master.getName().startswith("TIE") else "logic"
    if FILLER.fullmatch(name):
        return DECAP if master.getName().startswith("DECAP") else FILL
    for row, pattern in INSERTED:
        if re.fullmatch(pattern, name):
            return row
    return None


class Graph:
    def __init__(self, block, units):
        self.units = units
        self.loads = {}
        self.drivers = {}
        self.port_units = {}
        self.forward = {}
        self.backward = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            sources = []
            sinks = []
            for iterm in net.getITerms():
                (sources if iterm.isOutputSignal() else sinks).append(iterm.getInst().getName())
            for bterm in net.getBTerms():
                port = "port:" + bterm.getName()
                self.port_units[port] = unit_of_port(bterm.getName())
                (sources if bterm.getIoType() == "INPUT" else sinks).append(port)
            for source in sources:
                self.loads.setdefault(source, []).extend(sinks)
            for sink in sinks:
                self.drivers.setdefault(sink, []).extend(sources)

    def terminal(self, node):
        if node.startswith("port:"):
            unit = self.port_units[node]
            return frozenset([unit] if unit else [])
        unit = self.units.get(node)
        return frozenset([unit]) if unit else None

    def reach(self, start, edges, memo):
        # units met first along the edges through cells without a unit name, walked without recursion
        # because logic cones run hundreds of cells deep
        if start in memo:
            return memo[start]
        stack = [(start, iter(edges.get(start, ())))]
        found = {start: set()}
        while stack:
            node, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                memo[node] = frozenset(found.pop(node))
                if stack:
                    found[stack[-1][0]] |= memo[node]
                continue
            units = self.terminal(child)
            if units is not None:
                found[node] |= units
            elif child in memo:
                found[node] |= memo[child]
            elif child not in found:
                found[child] = set()
                stack.append((child, iter(edges.get(child, ()))))
        return memo[start]

    def loads_reach(self, name):
        return self.reach(name, self.loads, self.forward)

    def drivers_reach(self, name):
        return self.reach(name, self.drivers, self.backward)


def attribute(graph, name):
    # the unit whose registers, macros or ports the cell feeds, else the one unit that drives it
    forward = graph.loads_reach(name)
    if len(forward) == 1:
        return next(iter(forward)), "loads"
    backward = graph.drivers_reach(name)
    if len(backward & forward) == 1:
        return next(iter(backward & forward)), "drivers"
    if len(backward) == 1:
        return next(iter(backward)), "drivers"
    return SHARED, "shared"


def serving(reached):
    if len(reached) == 1:
        return next(iter(reached))
    if reached and all(unit.startswith("lane ") for unit in reached):
        return "several lanes"
    return "several units"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--tsv", help="also write the tables to this file")
    args = parser.parse_args()

    # read through Tcl, where a damaged file gives an error instead of aborting the process
    if not os.path.isfile(args.database):
        fail(f"cannot read {args.database}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    if design.evalTclString(f"catch {{read_db {{{args.database}}}}} unit_cells_error") != "0":
        fail(f"cannot read {args.database}: {design.evalTclString('set unit_cells_error')}")
    block = design.getBlock()
    if block is None:
        fail(f"no block in {args.database}")
    micron = block.getDbUnitsPerMicron()

    # rows by name
    rows = {}
    units = {}
    unmatched = []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        row = row_of(inst, name)
        if row is None:
            unmatched.append(f"{name} ({inst.getMaster().getName()})")
            continue
        rows[inst.getName()] = (row, inst)
        unit = unit_of_name(name)
        if unit:
            units[inst.getName()] = unit
    if not rows:
        fail(f"no cells in {args.database}")
    if unmatched:
        for line in unmatched[:20]:
            print(f"no row: {line}")
        fail(f"{len(unmatched)} cells match no row")

    # logic cells by connection
    graph = Graph(block, units)
    counts = collections.Counter()
    areas = collections.Counter()
    named = collections.Counter()
    methods = collections.Counter()
    served = collections.defaultdict(collections.Counter)
    for key, (row, inst) in rows.items():
        if row == "logic":
            row, method = attribute(graph, key)
            methods[method] += 1
        elif row in UNIT_ROWS or row == MACROS:
            named[row] += 1
        elif row == "hold buffers" or row.startswith("repair"):
            served[row][serving(graph.loads_reach(key))] += 1
        master = inst.getMaster()
        counts[row] += 1
        areas[row] += master.getWidth() * master.getHeight() / (micron * micron)

    # tables
    def line(label, selected):
        return (f"{label}\t{sum(counts[row] for row in selected)}\t{sum(named[row] for row in selected)}\t"
                f"{sum(areas[row] for row in selected):.1f}")

    lines = ["row\tcells\tnamed\tarea_um2"]
    lines += [line(row, [row]) for row in ROWS if counts[row] or row in UNIT_ROWS]
    lines.append(line("lanes", [row for row in UNIT_ROWS if row.startswith("lane ")]))
    lines.append(line("units", UNIT_ROWS))
    lines.append(line("standard cells", [row for row in ROWS if row not in NOT_COUNTED]))
    lines.append(line("all", ROWS))
    lines += ["", "logic by\tcells"]
    lines += [f"{method}\t{methods[method]}" for method in ("loads", "drivers", "shared")]
    if served:
        lines += ["", "inserted\tserving\tcells"]
        for row in ROWS:
            for unit, count in sorted(served[row].items()):
                lines.append(f"{row}\t{unit}\t{count}")

    print(f"database {args.database}")
    print("\n".join(lines))
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("\n".join(lines) + "\n")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
